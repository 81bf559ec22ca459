kind,fill_us,skew_ps,seed,jitter_ps,status,lock_us,meas_fails,clean_scan_fails,clean_scan_restarts,lock_scan,timeouts,disagree,clean_unseen_lane@tap
idle,100,0,1,200,PASS,109.7,0,0,0,in_progress,0,0,
idle,100,0,2,200,PASS,109.7,0,0,0,in_progress,0,0,
idle,100,3000,1,200,PASS,109.2,0,0,0,in_progress,0,0,
idle,100,3000,2,200,PASS,109.2,0,0,0,in_progress,0,0,
idle,100,bench,1,200,PASS,162.1,0,0,0,in_progress,0,0,
idle,100,bench,2,200,PASS,162.1,0,0,0,in_progress,0,0,
idle,103,0,1,200,PASS,108.4,0,0,0,in_progress,0,0,
idle,103,0,2,200,PASS,108.4,0,0,0,in_progress,0,0,
idle,103,3000,1,200,PASS,107.9,0,0,0,in_progress,0,0,
idle,103,3000,2,200,PASS,107.9,0,0,0,in_progress,0,0,
idle,103,bench,1,200,PASS,159.1,0,0,0,in_progress,0,0,
idle,103,bench,2,200,PASS,159.1,0,0,0,in_progress,0,0,
idle,106,0,1,200,PASS,106.3,0,0,0,in_progress,0,0,
idle,106,0,2,200,PASS,106.3,0,0,0,in_progress,0,0,
idle,106,3000,1,200,PASS,105.8,0,0,0,in_progress,0,0,
idle,106,3000,2,200,PASS,105.8,0,0,0,in_progress,0,0,
idle,106,bench,1,200,PASS,156.1,0,0,0,in_progress,0,0,
idle,106,bench,2,200,PASS,156.1,0,0,0,in_progress,0,0,
idle,109,0,1,200,PASS,105.0,0,0,0,in_progress,0,0,
idle,109,0,2,200,PASS,105.0,0,0,0,in_progress,0,0,
idle,109,3000,1,200,PASS,104.5,0,0,0,in_progress,0,0,
idle,109,3000,2,200,PASS,104.5,0,0,0,in_progress,0,0,
idle,109,bench,1,200,PASS,404.6,0,0,0,clean,0,0,
idle,109,bench,2,200,PASS,404.6,0,0,0,clean,0,0,
idle,112,0,1,200,PASS,103.6,0,0,0,in_progress,0,0,
idle,112,0,2,200,PASS,103.6,0,0,0,in_progress,0,0,
idle,112,3000,1,200,PASS,103.1,0,0,0,in_progress,0,0,
idle,112,3000,2,200,PASS,103.1,0,0,0,in_progress,0,0,
idle,112,bench,1,200,PASS,150.0,0,0,0,in_progress,0,0,
idle,112,bench,2,200,PASS,150.0,0,0,0,in_progress,0,0,
idle,115,0,1,200,PASS,101.5,0,0,0,in_progress,0,0,
idle,115,0,2,200,PASS,101.5,0,0,0,in_progress,0,0,
idle,115,3000,1,200,PASS,100.9,0,0,0,in_progress,0,0,
idle,115,3000,2,200,PASS,100.9,0,0,0,in_progress,0,0,
idle,115,bench,1,200,PASS,147.0,0,0,0,in_progress,0,0,
idle,115,bench,2,200,PASS,147.0,0,0,0,in_progress,0,0,
idle,118,0,1,200,PASS,100.2,0,0,0,in_progress,0,0,
idle,118,0,2,200,PASS,100.2,0,0,0,in_progress,0,0,
idle,118,3000,1,200,PASS,99.7,0,0,0,in_progress,0,0,
idle,118,3000,2,200,PASS,99.7,0,0,0,in_progress,0,0,
idle,118,bench,1,200,PASS,144.0,0,0,0,in_progress,0,0,
idle,118,bench,2,200,PASS,144.0,0,0,0,in_progress,0,0,
idle,121,0,1,200,PASS,98.1,0,0,0,in_progress,0,0,
idle,121,0,2,200,PASS,98.1,0,0,0,in_progress,0,0,
idle,121,3000,1,200,PASS,97.5,0,0,0,in_progress,0,0,
idle,121,3000,2,200,PASS,97.5,0,0,0,in_progress,0,0,
idle,121,bench,1,200,PASS,141.1,0,0,0,in_progress,0,0,
idle,121,bench,2,200,PASS,141.1,0,0,0,in_progress,0,0,
idle,124,0,1,200,PASS,95.1,0,0,0,in_progress,0,0,
idle,124,0,2,200,PASS,95.1,0,0,0,in_progress,0,0,
idle,124,3000,1,200,PASS,96.3,0,0,0,in_progress,0,0,
idle,124,3000,2,200,PASS,96.3,0,0,0,in_progress,0,0,
idle,124,bench,1,200,PASS,138.1,0,0,0,in_progress,0,0,
idle,124,bench,2,200,PASS,138.1,0,0,0,in_progress,0,0,
idle,127,0,1,200,PASS,92.1,0,0,0,in_progress,0,0,
idle,127,0,2,200,PASS,92.1,0,0,0,in_progress,0,0,
idle,127,3000,1,200,PASS,95.0,0,0,0,in_progress,0,0,
idle,127,3000,2,200,PASS,95.0,0,0,0,in_progress,0,0,
idle,127,bench,1,200,PASS,135.1,0,0,0,in_progress,0,0,
idle,127,bench,2,200,PASS,135.1,0,0,0,in_progress,0,0,
idle,130,0,1,200,PASS,89.1,0,0,0,in_progress,0,0,
idle,130,0,2,200,PASS,89.1,0,0,0,in_progress,0,0,
idle,130,3000,1,200,PASS,92.8,0,0,0,in_progress,0,0,
idle,130,3000,2,200,PASS,92.8,0,0,0,in_progress,0,0,
idle,130,bench,1,200,PASS,132.1,0,0,0,in_progress,0,0,
idle,130,bench,2,200,PASS,132.1,0,0,0,in_progress,0,0,
idle,133,0,1,200,PASS,86.1,0,0,0,in_progress,0,0,
idle,133,0,2,200,PASS,86.1,0,0,0,in_progress,0,0,
idle,133,3000,1,200,PASS,91.6,0,0,0,in_progress,0,0,
idle,133,3000,2,200,PASS,91.6,0,0,0,in_progress,0,0,
idle,133,bench,1,200,PASS,379.4,0,0,0,clean,0,0,
idle,133,bench,2,200,PASS,379.4,0,0,0,clean,0,0,
idle,136,0,1,200,PASS,83.0,0,0,0,in_progress,0,0,
idle,136,0,2,200,PASS,83.0,0,0,0,in_progress,0,0,
idle,136,3000,1,200,PASS,89.3,0,0,0,in_progress,0,0,
idle,136,3000,2,200,PASS,89.3,0,0,0,in_progress,0,0,
idle,136,bench,1,200,PASS,376.3,0,0,0,clean,0,0,
idle,136,bench,2,200,PASS,376.3,0,0,0,clean,0,0,
idle,139,0,1,200,PASS,80.0,0,0,0,in_progress,0,0,
idle,139,0,2,200,PASS,80.0,0,0,0,in_progress,0,0,
idle,139,3000,1,200,PASS,88.0,0,0,0,in_progress,0,0,
idle,139,3000,2,200,PASS,88.0,0,0,0,in_progress,0,0,
idle,139,bench,1,200,PASS,373.3,0,0,0,clean,0,0,
idle,139,bench,2,200,PASS,373.3,0,0,0,clean,0,0,
idle,142,0,1,200,PASS,77.0,0,0,0,in_progress,0,0,
idle,142,0,2,200,PASS,77.0,0,0,0,in_progress,0,0,
idle,142,3000,1,200,PASS,86.8,0,0,0,in_progress,0,0,
idle,142,3000,2,200,PASS,86.8,0,0,0,in_progress,0,0,
idle,142,bench,1,200,PASS,370.3,0,0,0,clean,0,0,
idle,142,bench,2,200,PASS,370.3,0,0,0,clean,0,0,
idle,145,0,1,200,PASS,74.1,0,0,0,in_progress,0,0,
idle,145,0,2,200,PASS,74.1,0,0,0,in_progress,0,0,
idle,145,3000,1,200,PASS,84.6,0,0,0,in_progress,0,0,
idle,145,3000,2,200,PASS,84.6,0,0,0,in_progress,0,0,
idle,145,bench,1,200,PASS,367.3,0,0,0,clean,0,0,
idle,145,bench,2,200,PASS,367.3,0,0,0,clean,0,0,
idle,148,0,1,200,PASS,71.1,0,0,0,in_progress,0,0,
idle,148,0,2,200,PASS,71.1,0,0,0,in_progress,0,0,
idle,148,3000,1,200,PASS,82.5,0,0,0,in_progress,0,0,
idle,148,3000,2,200,PASS,82.5,0,0,0,in_progress,0,0,
idle,148,bench,1,200,PASS,364.4,0,0,0,clean,0,0,
idle,148,bench,2,200,PASS,364.4,0,0,0,clean,0,0,
idle,151,0,1,200,PASS,234.0,8,0,0,clean,0,0,
idle,151,0,2,200,PASS,236.4,0,0,0,clean,0,0,
idle,151,3000,1,200,PASS,79.5,0,0,0,in_progress,0,0,
idle,151,3000,2,200,PASS,79.5,0,0,0,in_progress,0,0,
idle,151,bench,1,200,PASS,361.4,0,0,0,clean,0,0,
idle,151,bench,2,200,PASS,361.4,0,0,0,clean,0,0,
idle,154,0,1,200,PASS,235.1,0,0,0,clean,0,0,
idle,154,0,2,200,PASS,235.1,0,0,0,clean,0,0,
idle,154,3000,1,200,PASS,76.5,0,0,0,in_progress,0,0,
idle,154,3000,2,200,PASS,76.5,0,0,0,in_progress,0,0,
idle,154,bench,1,200,PASS,358.4,0,0,0,clean,0,0,
idle,154,bench,2,200,PASS,358.4,0,0,0,clean,0,0,
idle,157,0,1,200,PASS,234.5,0,0,0,clean,0,0,
idle,157,0,2,200,PASS,231.4,8,0,0,clean,0,0,
idle,157,3000,1,200,PASS,73.5,0,0,0,in_progress,0,0,
idle,157,3000,2,200,PASS,73.5,0,0,0,in_progress,0,0,
idle,157,bench,1,200,PASS,355.4,0,0,0,clean,0,0,
idle,157,bench,2,200,PASS,355.4,0,0,0,clean,0,0,
idle,160,0,1,200,PASS,231.6,0,0,0,clean,0,0,
idle,160,0,2,200,PASS,232.3,0,0,0,clean,0,0,
idle,160,3000,1,200,PASS,70.4,0,0,0,in_progress,0,0,
idle,160,3000,2,200,PASS,70.4,0,0,0,in_progress,0,0,
idle,160,bench,1,200,PASS,352.3,0,0,0,clean,0,0,
idle,160,bench,2,200,PASS,352.3,0,0,0,clean,0,0,
idle,163,0,1,200,PASS,231.0,0,0,0,clean,0,0,
idle,163,0,2,200,PASS,231.0,0,0,0,clean,0,0,
idle,163,3000,1,200,PASS,67.4,0,0,0,in_progress,0,0,
idle,163,3000,2,200,PASS,67.4,0,0,0,in_progress,0,0,
idle,163,bench,1,200,PASS,349.3,0,0,0,clean,0,0,
idle,163,bench,2,200,PASS,349.3,0,0,0,clean,0,0,
idle,166,0,1,200,PASS,228.9,0,0,0,clean,0,0,
idle,166,0,2,200,PASS,228.2,0,0,0,clean,0,0,
idle,166,3000,1,200,PASS,64.5,0,0,0,in_progress,0,0,
idle,166,3000,2,200,PASS,64.5,0,0,0,in_progress,0,0,
idle,166,bench,1,200,PASS,346.3,0,0,0,clean,0,0,
idle,166,bench,2,200,PASS,346.3,0,0,0,clean,0,0,
idle,169,0,1,200,PASS,445.5,5,0,0,clean,0,0,
idle,169,0,2,200,PASS,226.9,0,0,0,clean,0,0,
idle,169,3000,1,200,PASS,61.5,0,0,0,in_progress,0,0,
idle,169,3000,2,200,PASS,61.5,0,0,0,in_progress,0,0,
idle,169,bench,1,200,PASS,343.3,0,0,0,clean,0,0,
idle,169,bench,2,200,PASS,343.3,0,0,0,clean,0,0,
idle,172,0,1,200,PASS,225.7,0,0,0,clean,0,0,
idle,172,0,2,200,PASS,226.3,0,0,0,clean,0,0,
idle,172,3000,1,200,PASS,58.5,0,0,0,in_progress,0,0,
idle,172,3000,2,200,PASS,58.5,0,0,0,in_progress,0,0,
idle,172,bench,1,200,PASS,340.4,0,0,0,clean,0,0,
idle,172,bench,2,200,PASS,340.4,0,0,0,clean,0,0,
idle,175,0,1,200,PASS,223.0,0,0,0,clean,0,0,
idle,175,0,2,200,PASS,223.5,0,0,0,clean,0,0,
idle,175,3000,1,200,PASS,55.5,0,0,0,in_progress,0,0,
idle,175,3000,2,200,PASS,55.5,0,0,0,in_progress,0,0,
idle,175,bench,1,200,PASS,337.4,0,0,0,clean,0,0,
idle,175,bench,2,200,PASS,337.4,0,0,0,clean,0,0,
idle,178,0,1,200,PASS,221.7,0,0,0,clean,0,0,
idle,178,0,2,200,PASS,222.9,0,0,0,clean,0,0,
idle,178,3000,1,200,PASS,53.4,0,0,0,in_progress,0,0,
idle,178,3000,2,200,PASS,53.4,0,0,0,in_progress,0,0,
idle,178,bench,1,200,PASS,334.4,0,0,0,clean,0,0,
idle,178,bench,2,200,PASS,334.4,0,0,0,clean,0,0,
idle,181,0,1,200,PASS,436.8,5,0,0,clean,0,0,
idle,181,0,2,200,PASS,220.1,0,0,0,clean,0,0,
idle,181,3000,1,200,PASS,51.2,0,0,0,in_progress,0,0,
idle,181,3000,2,200,PASS,51.2,0,0,0,in_progress,0,0,
idle,181,bench,1,200,PASS,331.4,0,0,0,clean,0,0,
idle,181,bench,2,200,PASS,331.4,0,0,0,clean,0,0,
idle,184,0,1,200,PASS,218.8,8,0,0,clean,0,0,
idle,184,0,2,200,PASS,218.7,0,0,0,clean,0,0,
idle,184,3000,1,200,PASS,49.8,0,0,0,in_progress,0,0,
idle,184,3000,2,200,PASS,49.8,0,0,0,in_progress,0,0,
idle,184,bench,1,200,PASS,328.3,0,0,0,clean,0,0,
idle,184,bench,2,200,PASS,328.3,0,0,0,clean,0,0,
idle,187,0,1,200,PASS,217.4,0,0,0,clean,0,0,
idle,187,0,2,200,PASS,218.1,0,0,0,clean,0,0,
idle,187,3000,1,200,PASS,48.6,0,0,0,in_progress,0,0,
idle,187,3000,2,200,PASS,48.6,0,0,0,in_progress,0,0,
idle,187,bench,1,200,PASS,325.3,0,0,0,clean,0,0,
idle,187,bench,2,200,PASS,325.3,0,0,0,clean,0,0,
idle,190,0,1,200,PASS,216.0,0,0,0,clean,0,0,
idle,190,0,2,200,PASS,215.3,0,0,0,clean,0,0,
idle,190,3000,1,200,PASS,46.4,0,0,0,in_progress,0,0,
idle,190,3000,2,200,PASS,46.4,0,0,0,in_progress,0,0,
idle,190,bench,1,200,PASS,322.3,0,0,0,clean,0,0,
idle,190,bench,2,200,PASS,322.3,0,0,0,clean,0,0,
idle,193,0,1,200,PASS,214.0,0,0,0,clean,0,0,
idle,193,0,2,200,PASS,213.9,8,0,0,clean,0,0,
idle,193,3000,1,200,PASS,45.1,0,0,0,in_progress,0,0,
idle,193,3000,2,200,PASS,45.1,0,0,0,in_progress,0,0,
idle,193,bench,1,200,PASS,319.3,0,0,0,clean,0,0,
idle,193,bench,2,200,PASS,319.3,0,0,0,clean,0,0,
idle,196,0,1,200,PASS,211.9,0,0,0,clean,0,0,
idle,196,0,2,200,PASS,211.9,0,0,0,clean,0,0,
idle,196,3000,1,200,PASS,43.0,0,0,0,in_progress,0,0,
idle,196,3000,2,200,PASS,43.0,0,0,0,in_progress,0,0,
idle,196,bench,1,200,PASS,316.3,0,0,0,clean,0,0,
idle,196,bench,2,200,PASS,316.3,0,0,0,clean,0,0,
idle,199,0,1,200,PASS,210.6,0,0,0,clean,0,0,
idle,199,0,2,200,PASS,210.1,0,0,0,clean,0,0,
idle,199,3000,1,200,PASS,41.7,0,0,0,in_progress,0,0,
idle,199,3000,2,200,PASS,41.7,0,0,0,in_progress,0,0,
idle,199,bench,1,200,PASS,306.3,0,0,0,clean,0,0,
idle,199,bench,2,200,PASS,305.5,0,0,0,clean,0,0,
idle,200,0,1,0,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,1,100,PASS,194.5,8,0,0,clean,0,0,
idle,200,0,1,150,PASS,201.9,0,0,0,clean,0,0,
idle,200,0,1,200,PASS,211.0,0,0,0,clean,0,0,
idle,200,0,1,50,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,2,0,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,2,100,PASS,194.3,8,0,0,clean,0,0,
idle,200,0,2,150,PASS,201.9,0,0,0,clean,0,0,
idle,200,0,2,200,PASS,210.4,0,0,0,clean,0,0,
idle,200,0,2,50,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,3,0,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,3,100,PASS,413.3,7,0,0,clean,0,0,
idle,200,0,3,150,PASS,201.9,0,0,0,clean,0,0,
idle,200,0,3,200,PASS,210.4,0,0,0,clean,0,0,
idle,200,0,3,50,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,4,0,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,4,100,PASS,412.0,1,0,0,clean,0,0,
idle,200,0,4,150,PASS,202.5,0,0,0,clean,0,0,
idle,200,0,4,200,PASS,211.0,0,0,0,clean,0,0,
idle,200,0,4,50,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,5,0,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,5,100,PASS,413.5,7,0,0,clean,0,0,
idle,200,0,5,150,PASS,202.5,0,0,0,clean,0,0,
idle,200,0,5,200,PASS,210.4,0,0,0,clean,0,0,
idle,200,0,5,50,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,6,0,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,0,6,100,PASS,194.3,8,0,0,clean,0,0,
idle,200,0,6,150,PASS,201.9,0,0,0,clean,0,0,
idle,200,0,6,200,PASS,210.4,0,0,0,clean,0,0,
idle,200,0,6,50,PASS,40.3,0,0,0,in_progress,0,0,
idle,200,3000,1,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,1,100,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,1,150,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,1,200,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,1,50,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,2,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,2,100,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,2,150,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,2,200,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,2,50,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,3,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,3,100,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,3,150,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,3,200,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,3,50,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,4,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,4,100,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,4,150,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,4,200,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,4,50,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,5,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,5,100,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,5,150,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,5,200,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,5,50,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,6,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,6,100,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,6,150,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,6,200,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,3000,6,50,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,bench,1,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,bench,1,100,PASS,495.4,2,0,0,clean,0,0,
idle,200,bench,1,150,PASS,296.1,0,0,0,clean,0,0,
idle,200,bench,1,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,1,50,PASS,54.3,0,0,0,in_progress,0,0,
idle,200,bench,2,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,bench,2,100,PASS,495.7,3,0,0,clean,0,0,
idle,200,bench,2,150,PASS,296.1,0,0,0,clean,0,0,
idle,200,bench,2,200,PASS,304.4,0,0,0,clean,0,0,
idle,200,bench,2,50,PASS,54.3,0,0,0,in_progress,0,0,
idle,200,bench,3,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,bench,3,100,PASS,495.1,1,0,0,clean,0,0,
idle,200,bench,3,150,PASS,296.1,0,0,0,clean,0,0,
idle,200,bench,3,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,3,50,PASS,54.3,0,0,0,in_progress,0,0,
idle,200,bench,4,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,bench,4,100,PASS,495.6,2,0,0,clean,0,0,
idle,200,bench,4,150,PASS,296.1,0,0,0,clean,0,0,
idle,200,bench,4,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,4,50,PASS,54.3,0,0,0,in_progress,0,0,
idle,200,bench,5,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,bench,5,100,PASS,495.7,3,0,0,clean,0,0,
idle,200,bench,5,150,PASS,296.1,0,0,0,clean,0,0,
idle,200,bench,5,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,5,50,PASS,54.3,0,0,0,in_progress,0,0,
idle,200,bench,6,0,PASS,41.5,0,0,0,in_progress,0,0,
idle,200,bench,6,100,PASS,279.7,8,0,0,clean,0,0,
idle,200,bench,6,150,PASS,296.1,0,0,0,clean,0,0,
idle,200,bench,6,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,6,50,PASS,54.3,0,0,0,in_progress,0,0,
idle,202,0,1,200,PASS,209.3,0,0,0,clean,0,0,
idle,202,0,2,200,PASS,210.0,0,0,0,clean,0,0,
idle,202,3000,1,200,PASS,40.5,0,0,0,in_progress,0,0,
idle,202,3000,2,200,PASS,40.5,0,0,0,in_progress,0,0,
idle,202,bench,1,200,PASS,303.3,0,0,0,clean,0,0,
idle,202,bench,2,200,PASS,302.5,0,0,0,clean,0,0,
idle,205,0,1,200,PASS,207.8,0,0,0,clean,0,0,
idle,205,0,2,200,PASS,207.2,0,0,0,clean,0,0,
idle,205,3000,1,200,PASS,38.3,0,0,0,in_progress,0,0,
idle,205,3000,2,200,PASS,38.3,0,0,0,in_progress,0,0,
idle,205,bench,1,200,PASS,300.3,0,0,0,clean,0,0,
idle,205,bench,2,200,PASS,299.5,0,0,0,clean,0,0,
idle,208,0,1,200,PASS,206.5,0,0,0,clean,0,0,
idle,208,0,2,200,PASS,206.5,0,0,0,clean,0,0,
idle,208,3000,1,200,PASS,36.9,0,0,0,in_progress,0,0,
idle,208,3000,2,200,PASS,36.9,0,0,0,in_progress,0,0,
idle,208,bench,1,200,PASS,298.1,0,0,0,clean,0,0,
idle,208,bench,2,200,PASS,298.1,0,0,0,clean,0,0,
idle,211,0,1,200,PASS,204.3,0,0,0,clean,0,0,
idle,211,0,2,200,PASS,203.7,0,0,0,clean,0,0,
idle,211,3000,1,200,PASS,34.8,0,0,0,in_progress,0,0,
idle,211,3000,2,200,PASS,34.8,0,0,0,in_progress,0,0,
idle,211,bench,1,200,PASS,296.0,0,0,0,clean,0,0,
idle,211,bench,2,200,PASS,296.0,0,0,0,clean,0,0,
idle,214,0,1,200,PASS,202.4,0,0,0,clean,0,0,
idle,214,0,2,200,PASS,203.0,0,0,0,clean,0,0,
idle,214,3000,1,200,PASS,33.5,0,0,0,in_progress,0,0,
idle,214,3000,2,200,PASS,33.5,0,0,0,in_progress,0,0,
idle,214,bench,1,200,PASS,293.0,0,0,0,clean,0,0,
idle,214,bench,2,200,PASS,293.0,0,0,0,clean,0,0,
idle,217,0,1,200,PASS,201.8,0,0,0,clean,0,0,
idle,217,0,2,200,PASS,201.8,0,0,0,clean,0,0,
idle,217,3000,1,200,PASS,32.2,0,0,0,in_progress,0,0,
idle,217,3000,2,200,PASS,32.2,0,0,0,in_progress,0,0,
idle,217,bench,1,200,PASS,290.0,0,0,0,clean,0,0,
idle,217,bench,2,200,PASS,290.0,0,0,0,clean,0,0,
idle,218,0,1,0,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,1,100,PASS,402.9,6,0,0,clean,0,0,
idle,218,0,1,150,PASS,192.3,0,0,0,clean,0,0,
idle,218,0,1,200,PASS,200.8,0,0,0,clean,0,0,
idle,218,0,1,50,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,2,0,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,2,100,PASS,183.4,1,0,0,clean,0,0,
idle,218,0,2,150,PASS,192.3,0,0,0,clean,0,0,
idle,218,0,2,200,PASS,200.8,0,0,0,clean,0,0,
idle,218,0,2,50,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,3,0,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,3,100,PASS,401.8,1,0,0,clean,0,0,
idle,218,0,3,150,PASS,191.6,0,0,0,clean,0,0,
idle,218,0,3,200,PASS,200.8,0,0,0,clean,0,0,
idle,218,0,3,50,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,4,0,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,4,100,PASS,184.3,8,0,0,clean,0,0,
idle,218,0,4,150,PASS,192.3,0,0,0,clean,0,0,
idle,218,0,4,200,PASS,200.8,0,0,0,clean,0,0,
idle,218,0,4,50,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,5,0,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,5,100,PASS,184.1,8,0,0,clean,0,0,
idle,218,0,5,150,PASS,192.3,0,0,0,clean,0,0,
idle,218,0,5,200,PASS,200.8,0,0,0,clean,0,0,
idle,218,0,5,50,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,6,0,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,0,6,100,PASS,402.7,4,0,0,clean,0,0,
idle,218,0,6,150,PASS,192.3,0,0,0,clean,0,0,
idle,218,0,6,200,PASS,200.2,0,0,0,clean,0,0,
idle,218,0,6,50,PASS,30.1,0,0,0,in_progress,0,0,
idle,218,3000,1,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,1,100,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,1,150,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,1,200,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,1,50,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,2,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,2,100,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,2,150,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,2,200,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,2,50,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,3,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,3,100,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,3,150,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,3,200,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,3,50,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,4,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,4,100,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,4,150,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,4,200,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,4,50,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,5,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,5,100,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,5,150,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,5,200,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,5,50,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,6,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,6,100,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,6,150,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,6,200,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,3000,6,50,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,bench,1,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,bench,1,100,PASS,260.9,0,0,0,clean,0,0,
idle,218,bench,1,150,PASS,276.2,0,0,0,clean,0,0,
idle,218,bench,1,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,1,50,PASS,44.1,0,0,0,in_progress,0,0,
idle,218,bench,2,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,bench,2,100,PASS,260.9,0,0,0,clean,0,0,
idle,218,bench,2,150,PASS,276.2,0,0,0,clean,0,0,
idle,218,bench,2,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,2,50,PASS,44.1,0,0,0,in_progress,0,0,
idle,218,bench,3,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,bench,3,100,PASS,260.9,0,0,0,clean,0,0,
idle,218,bench,3,150,PASS,276.2,0,0,0,clean,0,0,
idle,218,bench,3,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,3,50,PASS,44.1,0,0,0,in_progress,0,0,
idle,218,bench,4,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,bench,4,100,PASS,260.0,0,0,0,clean,0,0,
idle,218,bench,4,150,PASS,276.2,0,0,0,clean,0,0,
idle,218,bench,4,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,4,50,PASS,44.1,0,0,0,in_progress,0,0,
idle,218,bench,5,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,bench,5,100,PASS,260.9,0,0,0,clean,0,0,
idle,218,bench,5,150,PASS,276.2,0,0,0,clean,0,0,
idle,218,bench,5,200,PASS,288.2,0,0,0,clean,0,0,
idle,218,bench,5,50,PASS,44.1,0,0,0,in_progress,0,0,
idle,218,bench,6,0,PASS,31.3,0,0,0,in_progress,0,0,
idle,218,bench,6,100,PASS,260.9,0,0,0,clean,0,0,
idle,218,bench,6,150,PASS,276.2,0,0,0,clean,0,0,
idle,218,bench,6,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,6,50,PASS,44.1,0,0,0,in_progress,0,0,
idle,220,0,1,200,PASS,199.6,0,0,0,clean,0,0,
idle,220,0,2,200,PASS,199.6,0,0,0,clean,0,0,
idle,220,3000,1,200,PASS,30.1,0,0,0,in_progress,0,0,
idle,220,3000,2,200,PASS,30.1,0,0,0,in_progress,0,0,
idle,220,bench,1,200,PASS,287.0,0,0,0,clean,0,0,
idle,220,bench,2,200,PASS,287.0,0,0,0,clean,0,0,
idle,223,0,1,200,PASS,197.6,8,0,0,clean,0,0,
idle,223,0,2,200,PASS,198.3,0,0,0,clean,0,0,
idle,223,3000,1,200,PASS,28.8,0,0,0,in_progress,0,0,
idle,223,3000,2,200,PASS,28.8,0,0,0,in_progress,0,0,
idle,223,bench,1,200,PASS,284.0,0,0,0,clean,0,0,
idle,223,bench,2,200,PASS,284.0,0,0,0,clean,0,0,
idle,226,0,1,200,PASS,196.1,7,0,0,clean,0,0,
idle,226,0,2,200,PASS,196.2,0,0,0,clean,0,0,
idle,226,3000,1,200,PASS,26.7,0,0,0,in_progress,0,0,
idle,226,3000,2,200,PASS,26.7,0,0,0,in_progress,0,0,
idle,226,bench,1,200,PASS,281.0,0,0,0,clean,0,0,
idle,226,bench,2,200,PASS,281.0,0,0,0,clean,0,0,
idle,229,0,1,200,PASS,194.3,0,0,0,clean,0,0,
idle,229,0,2,200,PASS,194.3,0,0,0,clean,0,0,
idle,229,3000,1,200,PASS,25.4,0,0,0,in_progress,0,0,
idle,229,3000,2,200,PASS,25.4,0,0,0,in_progress,0,0,
idle,229,bench,1,200,PASS,278.0,0,0,0,clean,0,0,
idle,229,bench,2,200,PASS,278.0,0,0,0,clean,0,0,
idle,232,0,1,200,PASS,192.9,0,0,0,clean,0,0,
idle,232,0,2,200,PASS,193.5,0,0,0,clean,0,0,
idle,232,3000,1,200,PASS,24.0,0,0,0,in_progress,0,0,
idle,232,3000,2,200,PASS,24.0,0,0,0,in_progress,0,0,
idle,232,bench,1,200,PASS,275.0,0,0,0,clean,0,0,
idle,232,bench,2,200,PASS,275.0,0,0,0,clean,0,0,
idle,235,0,1,200,PASS,182.0,0,0,0,clean,0,0,
idle,235,0,2,200,PASS,182.0,0,0,0,clean,0,0,
idle,235,3000,1,200,PASS,21.9,0,0,0,in_progress,0,0,
idle,235,3000,2,200,PASS,21.9,0,0,0,in_progress,0,0,
idle,235,bench,1,200,PASS,272.0,0,0,0,clean,0,0,
idle,235,bench,2,200,PASS,272.0,0,0,0,clean,0,0,
idle,238,0,1,200,PASS,180.7,0,0,0,clean,0,0,
idle,238,0,2,200,PASS,180.7,0,0,0,clean,0,0,
idle,238,3000,1,200,PASS,185.3,0,0,0,clean,0,0,
idle,238,3000,2,200,PASS,185.3,0,0,0,clean,0,0,
idle,238,bench,1,200,PASS,269.0,0,0,0,clean,0,0,
idle,238,bench,2,200,PASS,269.0,0,0,0,clean,0,0,
idle,241,0,1,200,PASS,178.6,0,0,0,clean,0,0,
idle,241,0,2,200,PASS,178.6,0,0,0,clean,0,0,
idle,241,3000,1,200,PASS,183.2,0,0,0,clean,0,0,
idle,241,3000,2,200,PASS,183.2,0,0,0,clean,0,0,
idle,241,bench,1,200,PASS,266.0,0,0,0,clean,0,0,
idle,241,bench,2,200,PASS,266.0,0,0,0,clean,0,0,
idle,244,0,1,200,PASS,177.3,0,0,0,clean,0,0,
idle,244,0,2,200,PASS,177.3,0,0,0,clean,0,0,
idle,244,3000,1,200,PASS,181.9,0,0,0,clean,0,0,
idle,244,3000,2,200,PASS,181.9,0,0,0,clean,0,0,
idle,244,bench,1,200,PASS,263.0,0,0,0,clean,0,0,
idle,244,bench,2,200,PASS,263.0,0,0,0,clean,0,0,
idle,247,0,1,200,PASS,175.2,0,0,0,clean,0,0,
idle,247,0,2,200,PASS,175.2,0,0,0,clean,0,0,
idle,247,3000,1,200,PASS,180.6,0,0,0,clean,0,0,
idle,247,3000,2,200,PASS,180.6,0,0,0,clean,0,0,
idle,247,bench,1,200,PASS,260.0,0,0,0,clean,0,0,
idle,247,bench,2,200,PASS,260.0,0,0,0,clean,0,0,
idle,250,0,1,200,PASS,172.2,0,0,0,clean,0,0,
idle,250,0,2,200,PASS,172.2,0,0,0,clean,0,0,
idle,250,3000,1,200,PASS,178.5,0,0,0,clean,0,0,
idle,250,3000,2,200,PASS,178.5,0,0,0,clean,0,0,
idle,250,bench,1,200,PASS,257.0,0,0,0,clean,0,0,
idle,250,bench,2,200,PASS,257.0,0,0,0,clean,0,0,
idle,253,0,1,200,PASS,169.2,0,0,0,clean,0,0,
idle,253,0,2,200,PASS,169.2,0,0,0,clean,0,0,
idle,253,3000,1,200,PASS,175.5,0,0,0,clean,0,0,
idle,253,3000,2,200,PASS,175.5,0,0,0,clean,0,0,
idle,253,bench,1,200,PASS,254.0,0,0,0,clean,0,0,
idle,253,bench,2,200,PASS,254.0,0,0,0,clean,0,0,
idle,256,0,1,200,PASS,166.1,0,0,0,clean,0,0,
idle,256,0,2,200,PASS,166.1,0,0,0,clean,0,0,
idle,256,3000,1,200,PASS,172.4,0,0,0,clean,0,0,
idle,256,3000,2,200,PASS,172.4,0,0,0,clean,0,0,
idle,256,bench,1,200,PASS,250.9,0,0,0,clean,0,0,
idle,256,bench,2,200,PASS,250.9,0,0,0,clean,0,0,
idle,259,0,1,200,PASS,163.1,0,0,0,in_progress,0,0,
idle,259,0,2,200,PASS,163.1,0,0,0,in_progress,0,0,
idle,259,3000,1,200,PASS,170.3,0,0,0,in_progress,0,0,
idle,259,3000,2,200,PASS,170.3,0,0,0,in_progress,0,0,
idle,259,bench,1,200,PASS,248.0,0,0,0,in_progress,0,0,
idle,259,bench,2,200,PASS,248.0,0,0,0,in_progress,0,0,
idle,262,0,1,200,PASS,160.2,0,0,0,in_progress,0,0,
idle,262,0,2,200,PASS,160.2,0,0,0,in_progress,0,0,
idle,262,3000,1,200,PASS,169.0,0,0,0,in_progress,0,0,
idle,262,3000,2,200,PASS,169.0,0,0,0,in_progress,0,0,
idle,262,bench,1,200,PASS,245.0,0,0,0,in_progress,0,0,
idle,262,bench,2,200,PASS,245.0,0,0,0,in_progress,0,0,
idle,265,0,1,200,PASS,157.2,0,0,0,in_progress,0,0,
idle,265,0,2,200,PASS,157.2,0,0,0,in_progress,0,0,
idle,265,3000,1,200,PASS,167.7,0,0,0,in_progress,0,0,
idle,265,3000,2,200,PASS,167.7,0,0,0,in_progress,0,0,
idle,265,bench,1,200,PASS,242.0,0,0,0,in_progress,0,0,
idle,265,bench,2,200,PASS,242.0,0,0,0,in_progress,0,0,
idle,268,0,1,200,PASS,154.2,0,0,0,in_progress,0,0,
idle,268,0,2,200,PASS,154.2,0,0,0,in_progress,0,0,
idle,268,3000,1,200,PASS,165.6,0,0,0,in_progress,0,0,
idle,268,3000,2,200,PASS,165.6,0,0,0,in_progress,0,0,
idle,268,bench,1,200,PASS,239.0,0,0,0,in_progress,0,0,
idle,268,bench,2,200,PASS,239.0,0,0,0,in_progress,0,0,
idle,271,0,1,200,PASS,151.2,0,0,0,in_progress,0,0,
idle,271,0,2,200,PASS,151.2,0,0,0,in_progress,0,0,
idle,271,3000,1,200,PASS,162.6,0,0,0,in_progress,0,0,
idle,271,3000,2,200,PASS,162.6,0,0,0,in_progress,0,0,
idle,271,bench,1,200,PASS,236.0,0,0,0,in_progress,0,0,
idle,271,bench,2,200,PASS,236.0,0,0,0,in_progress,0,0,
idle,274,0,1,200,PASS,149.1,0,0,0,in_progress,0,0,
idle,274,0,2,200,PASS,149.1,0,0,0,in_progress,0,0,
idle,274,3000,1,200,PASS,159.6,0,0,0,in_progress,0,0,
idle,274,3000,2,200,PASS,159.6,0,0,0,in_progress,0,0,
idle,274,bench,1,200,PASS,233.0,0,0,0,in_progress,0,0,
idle,274,bench,2,200,PASS,233.0,0,0,0,in_progress,0,0,
idle,277,0,1,200,PASS,147.2,0,0,0,in_progress,0,0,
idle,277,0,2,200,PASS,147.2,0,0,0,in_progress,0,0,
idle,277,3000,1,200,PASS,156.6,0,0,0,in_progress,0,0,
idle,277,3000,2,200,PASS,156.6,0,0,0,in_progress,0,0,
idle,277,bench,1,200,PASS,230.0,0,0,0,in_progress,0,0,
idle,277,bench,2,200,PASS,230.0,0,0,0,in_progress,0,0,
idle,280,0,1,200,PASS,146.4,0,0,0,in_progress,0,0,
idle,280,0,2,200,PASS,146.4,0,0,0,in_progress,0,0,
idle,280,3000,1,200,PASS,153.5,0,0,0,in_progress,0,0,
idle,280,3000,2,200,PASS,153.5,0,0,0,in_progress,0,0,
idle,280,bench,1,200,PASS,226.9,0,0,0,in_progress,0,0,
idle,280,bench,2,200,PASS,226.9,0,0,0,in_progress,0,0,
idle,283,0,1,200,PASS,144.3,0,0,0,in_progress,0,0,
idle,283,0,2,200,PASS,144.3,0,0,0,in_progress,0,0,
idle,283,3000,1,200,PASS,150.6,0,0,0,in_progress,0,0,
idle,283,3000,2,200,PASS,150.6,0,0,0,in_progress,0,0,
idle,283,bench,1,200,PASS,224.0,0,0,0,in_progress,0,0,
idle,283,bench,2,200,PASS,224.0,0,0,0,in_progress,0,0,
idle,286,0,1,200,PASS,143.0,0,0,0,in_progress,0,0,
idle,286,0,2,200,PASS,143.0,0,0,0,in_progress,0,0,
idle,286,3000,1,200,PASS,147.6,0,0,0,in_progress,0,0,
idle,286,3000,2,200,PASS,147.6,0,0,0,in_progress,0,0,
idle,286,bench,1,200,PASS,221.0,0,0,0,in_progress,0,0,
idle,286,bench,2,200,PASS,221.0,0,0,0,in_progress,0,0,
idle,289,0,1,200,PASS,140.8,0,0,0,in_progress,0,0,
idle,289,0,2,200,PASS,140.8,0,0,0,in_progress,0,0,
idle,289,3000,1,200,PASS,144.6,0,0,0,in_progress,0,0,
idle,289,3000,2,200,PASS,144.6,0,0,0,in_progress,0,0,
idle,289,bench,1,200,PASS,218.0,0,0,0,in_progress,0,0,
idle,289,bench,2,200,PASS,218.0,0,0,0,in_progress,0,0,
zero,100,0,1,200,PASS,224.9,0,0,0,clean,0,0,
zero,100,0,2,200,PASS,224.9,0,0,0,clean,0,0,
zero,100,0,3,200,PASS,224.9,0,0,0,clean,0,0,
zero,100,0,4,200,PASS,224.9,0,0,0,clean,0,0,
zero,100,0,5,200,PASS,224.9,0,0,0,clean,0,0,
zero,100,0,6,200,PASS,224.9,0,0,0,clean,0,0,
zero,100,3000,1,200,PASS,56.2,0,0,0,in_progress,0,0,
zero,100,3000,2,200,PASS,56.2,0,0,0,in_progress,0,0,
zero,100,3000,3,200,PASS,56.2,0,0,0,in_progress,0,0,
zero,100,3000,4,200,PASS,56.2,0,0,0,in_progress,0,0,
zero,100,3000,5,200,PASS,56.2,0,0,0,in_progress,0,0,
zero,100,3000,6,200,PASS,56.2,0,0,0,in_progress,0,0,
zero,100,bench,1,200,PASS,338.6,0,0,0,clean,0,0,
zero,100,bench,2,200,PASS,338.6,0,0,0,clean,0,0,
zero,100,bench,3,200,PASS,338.6,0,0,0,clean,0,0,
zero,100,bench,4,200,PASS,338.6,0,0,0,clean,0,0,
zero,100,bench,5,200,PASS,338.6,0,0,0,clean,0,0,
zero,100,bench,6,200,PASS,339.3,0,0,0,clean,0,0,
zero,109,0,1,200,PASS,215.9,0,0,0,clean,0,0,
zero,109,0,2,200,PASS,215.9,0,0,0,clean,0,0,
zero,109,0,3,200,PASS,215.9,0,0,0,clean,0,0,
zero,109,0,4,200,PASS,215.9,0,0,0,clean,0,0,
zero,109,0,5,200,PASS,215.9,0,0,0,clean,0,0,
zero,109,0,6,200,PASS,215.9,0,0,0,clean,0,0,
zero,109,3000,1,200,PASS,46.4,0,0,0,in_progress,0,0,
zero,109,3000,2,200,PASS,46.4,0,0,0,in_progress,0,0,
zero,109,3000,3,200,PASS,46.4,0,0,0,in_progress,0,0,
zero,109,3000,4,200,PASS,46.4,0,0,0,in_progress,0,0,
zero,109,3000,5,200,PASS,46.4,0,0,0,in_progress,0,0,
zero,109,3000,6,200,PASS,46.4,0,0,0,in_progress,0,0,
zero,109,bench,1,200,PASS,321.1,0,0,0,clean,0,0,
zero,109,bench,2,200,PASS,322.0,0,0,0,clean,0,0,
zero,109,bench,3,200,PASS,322.0,0,0,0,clean,0,0,
zero,109,bench,4,200,PASS,322.6,0,0,0,clean,0,0,
zero,109,bench,5,200,PASS,322.0,0,0,0,clean,0,0,
zero,109,bench,6,200,PASS,322.0,0,0,0,clean,0,0,
zero,118,0,1,200,PASS,206.9,0,0,0,clean,0,0,
zero,118,0,2,200,PASS,206.9,0,0,0,clean,0,0,
zero,118,0,3,200,PASS,206.9,0,0,0,clean,0,0,
zero,118,0,4,200,PASS,206.9,0,0,0,clean,0,0,
zero,118,0,5,200,PASS,206.9,0,0,0,clean,0,0,
zero,118,0,6,200,PASS,206.9,0,0,0,clean,0,0,
zero,118,3000,1,200,PASS,37.4,0,0,0,in_progress,0,0,
zero,118,3000,2,200,PASS,37.4,0,0,0,in_progress,0,0,
zero,118,3000,3,200,PASS,37.4,0,0,0,in_progress,0,0,
zero,118,3000,4,200,PASS,37.4,0,0,0,in_progress,0,0,
zero,118,3000,5,200,PASS,37.4,0,0,0,in_progress,0,0,
zero,118,3000,6,200,PASS,37.4,0,0,0,in_progress,0,0,
zero,118,bench,1,200,PASS,306.1,0,0,0,clean,0,0,
zero,118,bench,2,200,PASS,306.1,0,0,0,clean,0,0,
zero,118,bench,3,200,PASS,306.1,0,0,0,clean,0,0,
zero,118,bench,4,200,PASS,306.1,0,0,0,clean,0,0,
zero,118,bench,5,200,PASS,306.1,0,0,0,clean,0,0,
zero,118,bench,6,200,PASS,306.7,0,0,0,clean,0,0,
zero,127,0,1,200,PASS,197.9,0,0,0,clean,0,0,
zero,127,0,2,200,PASS,197.9,0,0,0,clean,0,0,
zero,127,0,3,200,PASS,197.9,0,0,0,clean,0,0,
zero,127,0,4,200,PASS,197.9,0,0,0,clean,0,0,
zero,127,0,5,200,PASS,197.9,0,0,0,clean,0,0,
zero,127,0,6,200,PASS,197.9,0,0,0,clean,0,0,
zero,127,3000,1,200,PASS,28.4,0,0,0,in_progress,0,0,
zero,127,3000,2,200,PASS,28.4,0,0,0,in_progress,0,0,
zero,127,3000,3,200,PASS,28.4,0,0,0,in_progress,0,0,
zero,127,3000,4,200,PASS,28.4,0,0,0,in_progress,0,0,
zero,127,3000,5,200,PASS,28.4,0,0,0,in_progress,0,0,
zero,127,3000,6,200,PASS,28.4,0,0,0,in_progress,0,0,
zero,127,bench,1,200,PASS,290.3,0,0,0,clean,0,0,
zero,127,bench,2,200,PASS,290.3,0,0,0,clean,0,0,
zero,127,bench,3,200,PASS,290.3,0,0,0,clean,0,0,
zero,127,bench,4,200,PASS,290.3,0,0,0,clean,0,0,
zero,127,bench,5,200,PASS,289.5,0,0,0,clean,0,0,
zero,127,bench,6,200,PASS,290.3,0,0,0,clean,0,0,
zero,136,0,1,200,PASS,188.0,0,0,0,clean,0,0,
zero,136,0,2,200,PASS,188.0,0,0,0,clean,0,0,
zero,136,0,3,200,PASS,188.0,0,0,0,clean,0,0,
zero,136,0,4,200,PASS,188.0,0,0,0,clean,0,0,
zero,136,0,5,200,PASS,188.0,0,0,0,clean,0,0,
zero,136,0,6,200,PASS,188.0,0,0,0,clean,0,0,
zero,136,3000,1,200,PASS,18.5,0,0,0,in_progress,0,0,
zero,136,3000,2,200,PASS,18.5,0,0,0,in_progress,0,0,
zero,136,3000,3,200,PASS,18.5,0,0,0,in_progress,0,0,
zero,136,3000,4,200,PASS,18.5,0,0,0,in_progress,0,0,
zero,136,3000,5,200,PASS,18.5,0,0,0,in_progress,0,0,
zero,136,3000,6,200,PASS,18.5,0,0,0,in_progress,0,0,
zero,136,bench,1,200,PASS,273.6,0,0,0,clean,0,0,
zero,136,bench,2,200,PASS,274.2,0,0,0,clean,0,0,
zero,136,bench,3,200,PASS,272.7,0,0,0,clean,0,0,
zero,136,bench,4,200,PASS,273.6,0,0,0,clean,0,0,
zero,136,bench,5,200,PASS,273.6,0,0,0,clean,0,0,
zero,136,bench,6,200,PASS,273.6,0,0,0,clean,0,0,
zero,145,0,1,200,PASS,177.3,0,0,0,clean,0,0,
zero,145,0,2,200,PASS,177.3,0,0,0,clean,0,0,
zero,145,0,3,200,PASS,177.3,0,0,0,clean,0,0,
zero,145,0,4,200,PASS,176.7,0,0,0,clean,0,0,
zero,145,0,5,200,PASS,176.7,0,0,0,clean,0,0,
zero,145,0,6,200,PASS,176.7,0,0,0,clean,0,0,
zero,145,3000,1,200,PASS,9.5,0,0,0,in_progress,0,0,
zero,145,3000,2,200,PASS,9.5,0,0,0,in_progress,0,0,
zero,145,3000,3,200,PASS,9.5,0,0,0,in_progress,0,0,
zero,145,3000,4,200,PASS,9.5,0,0,0,in_progress,0,0,
zero,145,3000,5,200,PASS,9.5,0,0,0,in_progress,0,0,
zero,145,3000,6,200,PASS,9.5,0,0,0,in_progress,0,0,
zero,145,bench,1,200,PASS,260.3,0,0,0,clean,0,0,
zero,145,bench,2,200,PASS,260.3,0,0,0,clean,0,0,
zero,145,bench,3,200,PASS,260.3,0,0,0,clean,0,0,
zero,145,bench,4,200,PASS,259.5,0,0,0,clean,0,0,
zero,145,bench,5,200,PASS,260.3,0,0,0,clean,0,0,
zero,145,bench,6,200,PASS,260.3,0,0,0,clean,0,0,
zero,154,0,1,200,PASS,167.7,0,0,0,clean,0,0,
zero,154,0,2,200,PASS,167.7,0,0,0,clean,0,0,
zero,154,0,3,200,PASS,167.7,0,0,0,clean,0,0,
zero,154,0,4,200,PASS,167.7,0,0,0,clean,0,0,
zero,154,0,5,200,PASS,167.7,0,0,0,clean,0,0,
zero,154,0,6,200,PASS,167.7,0,0,0,clean,0,0,
zero,154,3000,1,200,PASS,171.7,0,0,0,clean,0,0,
zero,154,3000,2,200,PASS,171.7,0,0,0,clean,0,0,
zero,154,3000,3,200,PASS,171.7,0,0,0,clean,0,0,
zero,154,3000,4,200,PASS,171.7,0,0,0,clean,0,0,
zero,154,3000,5,200,PASS,171.7,0,0,0,clean,0,0,
zero,154,3000,6,200,PASS,171.7,0,0,0,clean,0,0,
zero,154,bench,1,200,PASS,252.0,0,0,0,clean,0,0,
zero,154,bench,2,200,PASS,252.0,0,0,0,clean,0,0,
zero,154,bench,3,200,PASS,252.0,0,0,0,clean,0,0,
zero,154,bench,4,200,PASS,251.2,0,0,0,clean,0,0,
zero,154,bench,5,200,PASS,252.0,0,0,0,clean,0,0,
zero,154,bench,6,200,PASS,252.0,0,0,0,clean,0,0,
zero,163,0,1,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,163,0,2,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,163,0,3,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,163,0,4,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,163,0,5,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,163,0,6,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,163,3000,1,200,PASS,162.6,0,0,0,in_progress,0,0,
zero,163,3000,2,200,PASS,162.6,0,0,0,in_progress,0,0,
zero,163,3000,3,200,PASS,162.6,0,0,0,in_progress,0,0,
zero,163,3000,4,200,PASS,162.6,0,0,0,in_progress,0,0,
zero,163,3000,5,200,PASS,162.6,0,0,0,in_progress,0,0,
zero,163,3000,6,200,PASS,162.6,0,0,0,in_progress,0,0,
zero,163,bench,1,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,2,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,3,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,4,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,5,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,6,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,172,0,1,200,PASS,143.7,0,0,0,in_progress,0,0,
zero,172,0,2,200,PASS,143.7,0,0,0,in_progress,0,0,
zero,172,0,3,200,PASS,143.7,0,0,0,in_progress,0,0,
zero,172,0,4,200,PASS,143.7,0,0,0,in_progress,0,0,
zero,172,0,5,200,PASS,143.7,0,0,0,in_progress,0,0,
zero,172,0,6,200,PASS,143.7,0,0,0,in_progress,0,0,
zero,172,3000,1,200,PASS,146.0,0,0,0,in_progress,0,0,
zero,172,3000,2,200,PASS,146.0,0,0,0,in_progress,0,0,
zero,172,3000,3,200,PASS,146.0,0,0,0,in_progress,0,0,
zero,172,3000,4,200,PASS,146.0,0,0,0,in_progress,0,0,
zero,172,3000,5,200,PASS,146.0,0,0,0,in_progress,0,0,
zero,172,3000,6,200,PASS,146.0,0,0,0,in_progress,0,0,
zero,172,bench,1,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,2,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,3,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,4,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,5,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,6,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,181,0,1,200,PASS,134.8,0,0,0,in_progress,0,0,
zero,181,0,2,200,PASS,134.8,0,0,0,in_progress,0,0,
zero,181,0,3,200,PASS,134.8,0,0,0,in_progress,0,0,
zero,181,0,4,200,PASS,134.8,0,0,0,in_progress,0,0,
zero,181,0,5,200,PASS,134.8,0,0,0,in_progress,0,0,
zero,181,0,6,200,PASS,134.8,0,0,0,in_progress,0,0,
zero,181,3000,1,200,PASS,131.9,0,0,0,in_progress,0,0,
zero,181,3000,2,200,PASS,131.9,0,0,0,in_progress,0,0,
zero,181,3000,3,200,PASS,131.9,0,0,0,in_progress,0,0,
zero,181,3000,4,200,PASS,131.9,0,0,0,in_progress,0,0,
zero,181,3000,5,200,PASS,131.9,0,0,0,in_progress,0,0,
zero,181,3000,6,200,PASS,131.9,0,0,0,in_progress,0,0,
zero,181,bench,1,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,181,bench,2,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,181,bench,3,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,181,bench,4,200,PASS,203.7,0,0,0,in_progress,0,0,
zero,181,bench,5,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,181,bench,6,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,190,0,1,200,PASS,125.7,0,0,0,in_progress,0,0,
zero,190,0,2,200,PASS,125.7,0,0,0,in_progress,0,0,
zero,190,0,3,200,PASS,125.7,0,0,0,in_progress,0,0,
zero,190,0,4,200,PASS,125.7,0,0,0,in_progress,0,0,
zero,190,0,5,200,PASS,125.7,0,0,0,in_progress,0,0,
zero,190,0,6,200,PASS,125.7,0,0,0,in_progress,0,0,
zero,190,3000,1,200,PASS,122.8,0,0,0,in_progress,0,0,
zero,190,3000,2,200,PASS,122.8,0,0,0,in_progress,0,0,
zero,190,3000,3,200,PASS,122.8,0,0,0,in_progress,0,0,
zero,190,3000,4,200,PASS,122.8,0,0,0,in_progress,0,0,
zero,190,3000,5,200,PASS,122.8,0,0,0,in_progress,0,0,
zero,190,3000,6,200,PASS,122.8,0,0,0,in_progress,0,0,
zero,190,bench,1,200,PASS,187.8,0,0,0,in_progress,0,0,
zero,190,bench,2,200,PASS,187.8,0,0,0,in_progress,0,0,
zero,190,bench,3,200,PASS,187.8,0,0,0,in_progress,0,0,
zero,190,bench,4,200,PASS,187.8,0,0,0,in_progress,0,0,
zero,190,bench,5,200,PASS,187.8,0,0,0,in_progress,0,0,
zero,190,bench,6,200,PASS,187.8,0,0,0,in_progress,0,0,
zero,199,0,1,200,PASS,115.3,0,0,0,in_progress,0,0,
zero,199,0,2,200,PASS,115.3,0,0,0,in_progress,0,0,
zero,199,0,3,200,PASS,115.3,0,0,0,in_progress,0,0,
zero,199,0,4,200,PASS,115.3,0,0,0,in_progress,0,0,
zero,199,0,5,200,PASS,115.3,0,0,0,in_progress,0,0,
zero,199,0,6,200,PASS,115.3,0,0,0,in_progress,0,0,
zero,199,3000,1,200,PASS,283.5,8,0,0,clean,0,0,
zero,199,3000,2,200,PASS,283.5,8,0,0,clean,0,0,
zero,199,3000,3,200,PASS,283.5,8,0,0,clean,0,0,
zero,199,3000,4,200,PASS,283.5,8,0,0,clean,0,0,
zero,199,3000,5,200,PASS,283.5,8,0,0,clean,0,0,
zero,199,3000,6,200,PASS,283.5,8,0,0,clean,0,0,
zero,199,bench,1,200,PASS,423.0,0,0,0,clean,0,0,
zero,199,bench,2,200,PASS,423.0,0,0,0,clean,0,0,
zero,199,bench,3,200,FAIL,641.1,0,0,0,clean,0,0,
zero,199,bench,4,200,PASS,424.8,2,0,0,clean,0,0,
zero,199,bench,5,200,PASS,423.0,0,0,0,clean,0,0,
zero,199,bench,6,200,PASS,425.5,2,0,0,clean,0,0,
zero,208,0,1,200,PASS,107.7,0,0,0,in_progress,0,0,
zero,208,0,2,200,PASS,107.7,0,0,0,in_progress,0,0,
zero,208,0,3,200,PASS,107.7,0,0,0,in_progress,0,0,
zero,208,0,4,200,PASS,107.7,0,0,0,in_progress,0,0,
zero,208,0,5,200,PASS,107.7,0,0,0,in_progress,0,0,
zero,208,0,6,200,PASS,107.7,0,0,0,in_progress,0,0,
zero,208,3000,1,200,PASS,104.8,0,0,0,in_progress,0,0,
zero,208,3000,2,200,PASS,104.8,0,0,0,in_progress,0,0,
zero,208,3000,3,200,PASS,104.8,0,0,0,in_progress,0,0,
zero,208,3000,4,200,PASS,104.8,0,0,0,in_progress,0,0,
zero,208,3000,5,200,PASS,104.8,0,0,0,in_progress,0,0,
zero,208,3000,6,200,PASS,104.8,0,0,0,in_progress,0,0,
zero,208,bench,1,200,PASS,157.0,0,0,0,in_progress,0,0,
zero,208,bench,2,200,PASS,157.0,0,0,0,in_progress,0,0,
zero,208,bench,3,200,PASS,157.0,0,0,0,in_progress,0,0,
zero,208,bench,4,200,PASS,157.0,0,0,0,in_progress,0,0,
zero,208,bench,5,200,PASS,157.0,0,0,0,in_progress,0,0,
zero,208,bench,6,200,PASS,157.0,0,0,0,in_progress,0,0,
zero,217,0,1,200,PASS,97.8,0,0,0,in_progress,0,0,
zero,217,0,2,200,PASS,97.8,0,0,0,in_progress,0,0,
zero,217,0,3,200,PASS,97.8,0,0,0,in_progress,0,0,
zero,217,0,4,200,PASS,97.8,0,0,0,in_progress,0,0,
zero,217,0,5,200,PASS,97.8,0,0,0,in_progress,0,0,
zero,217,0,6,200,PASS,97.8,0,0,0,in_progress,0,0,
zero,217,3000,1,200,PASS,95.8,0,0,0,in_progress,0,0,
zero,217,3000,2,200,PASS,95.8,0,0,0,in_progress,0,0,
zero,217,3000,3,200,PASS,95.8,0,0,0,in_progress,0,0,
zero,217,3000,4,200,PASS,95.8,0,0,0,in_progress,0,0,
zero,217,3000,5,200,PASS,95.8,0,0,0,in_progress,0,0,
zero,217,3000,6,200,PASS,95.8,0,0,0,in_progress,0,0,
zero,217,bench,1,200,PASS,391.8,0,0,0,clean,0,0,
zero,217,bench,2,200,PASS,393.6,8,0,0,clean,0,0,
zero,217,bench,3,200,FAIL,609.5,3,0,0,clean,0,0,
zero,217,bench,4,200,PASS,391.8,0,0,0,clean,0,0,
zero,217,bench,5,200,PASS,392.2,8,0,0,clean,0,0,
zero,217,bench,6,200,PASS,391.3,8,0,0,clean,0,0,
zero,226,0,1,200,PASS,81.2,0,0,0,in_progress,0,0,
zero,226,0,2,200,PASS,81.2,0,0,0,in_progress,0,0,
zero,226,0,3,200,PASS,81.2,0,0,0,in_progress,0,0,
zero,226,0,4,200,PASS,81.2,0,0,0,in_progress,0,0,
zero,226,0,5,200,PASS,81.2,0,0,0,in_progress,0,0,
zero,226,0,6,200,PASS,81.2,0,0,0,in_progress,0,0,
zero,226,3000,1,200,PASS,86.9,0,0,0,in_progress,0,0,
zero,226,3000,2,200,PASS,86.9,0,0,0,in_progress,0,0,
zero,226,3000,3,200,PASS,86.9,0,0,0,in_progress,0,0,
zero,226,3000,4,200,PASS,86.9,0,0,0,in_progress,0,0,
zero,226,3000,5,200,PASS,86.9,0,0,0,in_progress,0,0,
zero,226,3000,6,200,PASS,86.9,0,0,0,in_progress,0,0,
zero,226,bench,1,200,PASS,375.1,0,0,0,clean,0,0,
zero,226,bench,2,200,PASS,375.1,0,0,0,clean,0,0,
zero,226,bench,3,200,PASS,375.1,0,0,0,clean,0,0,
zero,226,bench,4,200,PASS,375.1,0,0,0,clean,0,0,
zero,226,bench,5,200,PASS,375.1,0,0,0,clean,0,0,
zero,226,bench,6,200,PASS,375.1,0,0,0,clean,0,0,
zero,235,0,1,200,PASS,235.5,0,0,0,clean,0,0,
zero,235,0,2,200,PASS,235.5,0,0,0,clean,0,0,
zero,235,0,3,200,PASS,235.5,0,0,0,clean,0,0,
zero,235,0,4,200,PASS,235.5,0,0,0,clean,0,0,
zero,235,0,5,200,PASS,235.5,0,0,0,clean,0,0,
zero,235,0,6,200,PASS,235.5,0,0,0,clean,0,0,
zero,235,3000,1,200,PASS,73.5,0,0,0,in_progress,0,0,
zero,235,3000,2,200,PASS,73.5,0,0,0,in_progress,0,0,
zero,235,3000,3,200,PASS,73.5,0,0,0,in_progress,0,0,
zero,235,3000,4,200,PASS,73.5,0,0,0,in_progress,0,0,
zero,235,3000,5,200,PASS,73.5,0,0,0,in_progress,0,0,
zero,235,3000,6,200,PASS,73.5,0,0,0,in_progress,0,0,
zero,235,bench,1,200,PASS,358.4,0,0,0,clean,0,0,
zero,235,bench,2,200,PASS,358.4,0,0,0,clean,0,0,
zero,235,bench,3,200,PASS,358.4,0,0,0,clean,0,0,
zero,235,bench,4,200,PASS,358.4,0,0,0,clean,0,0,
zero,235,bench,5,200,PASS,358.4,0,0,0,clean,0,0,
zero,235,bench,6,200,PASS,358.4,0,0,0,clean,0,0,
zero,244,0,1,200,PASS,226.5,0,0,0,clean,0,0,
zero,244,0,2,200,PASS,226.5,0,0,0,clean,0,0,
zero,244,0,3,200,PASS,226.5,0,0,0,clean,0,0,
zero,244,0,4,200,PASS,226.5,0,0,0,clean,0,0,
zero,244,0,5,200,PASS,226.5,0,0,0,clean,0,0,
zero,244,0,6,200,PASS,226.5,0,0,0,clean,0,0,
zero,244,3000,1,200,PASS,56.9,0,0,0,in_progress,0,0,
zero,244,3000,2,200,PASS,56.9,0,0,0,in_progress,0,0,
zero,244,3000,3,200,PASS,56.9,0,0,0,in_progress,0,0,
zero,244,3000,4,200,PASS,56.9,0,0,0,in_progress,0,0,
zero,244,3000,5,200,PASS,56.9,0,0,0,in_progress,0,0,
zero,244,3000,6,200,PASS,56.9,0,0,0,in_progress,0,0,
zero,244,bench,1,200,PASS,340.9,0,0,0,clean,0,0,
zero,244,bench,2,200,PASS,340.9,0,0,0,clean,0,0,
zero,244,bench,3,200,PASS,341.7,0,0,0,clean,0,0,
zero,244,bench,4,200,PASS,341.7,0,0,0,clean,0,0,
zero,244,bench,5,200,PASS,341.7,0,0,0,clean,0,0,
zero,244,bench,6,200,PASS,341.7,0,0,0,clean,0,0,
zero,253,0,1,200,PASS,49.1,0,0,0,in_progress,0,0,
zero,253,0,2,200,PASS,49.1,0,0,0,in_progress,0,0,
zero,253,0,3,200,PASS,49.1,0,0,0,in_progress,0,0,
zero,253,0,4,200,PASS,49.1,0,0,0,in_progress,0,0,
zero,253,0,5,200,PASS,49.1,0,0,0,in_progress,0,0,
zero,253,0,6,200,PASS,49.1,0,0,0,in_progress,0,0,
zero,253,3000,1,200,PASS,46.2,0,0,0,in_progress,0,0,
zero,253,3000,2,200,PASS,46.2,0,0,0,in_progress,0,0,
zero,253,3000,3,200,PASS,46.2,0,0,0,in_progress,0,0,
zero,253,3000,4,200,PASS,46.2,0,0,0,in_progress,0,0,
zero,253,3000,5,200,PASS,46.2,0,0,0,in_progress,0,0,
zero,253,3000,6,200,PASS,46.2,0,0,0,in_progress,0,0,
zero,253,bench,1,200,PASS,325.9,0,0,0,clean,0,0,
zero,253,bench,2,200,PASS,325.9,0,0,0,clean,0,0,
zero,253,bench,3,200,PASS,325.9,0,0,0,clean,0,0,
zero,253,bench,4,200,PASS,325.9,0,0,0,clean,0,0,
zero,253,bench,5,200,PASS,325.9,0,0,0,clean,0,0,
zero,253,bench,6,200,PASS,325.9,0,0,0,clean,0,0,
zero,262,0,1,200,PASS,208.5,0,0,0,clean,0,0,
zero,262,0,2,200,PASS,208.5,0,0,0,clean,0,0,
zero,262,0,3,200,PASS,208.5,0,0,0,clean,0,0,
zero,262,0,4,200,PASS,208.5,0,0,0,clean,0,0,
zero,262,0,5,200,PASS,208.5,0,0,0,clean,0,0,
zero,262,0,6,200,PASS,208.5,0,0,0,clean,0,0,
zero,262,3000,1,200,PASS,37.1,0,0,0,in_progress,0,0,
zero,262,3000,2,200,PASS,37.1,0,0,0,in_progress,0,0,
zero,262,3000,3,200,PASS,37.1,0,0,0,in_progress,0,0,
zero,262,3000,4,200,PASS,37.1,0,0,0,in_progress,0,0,
zero,262,3000,5,200,PASS,37.1,0,0,0,in_progress,0,0,
zero,262,3000,6,200,PASS,37.1,0,0,0,in_progress,0,0,
zero,262,bench,1,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,2,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,3,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,4,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,5,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,6,200,PASS,309.2,0,0,0,clean,0,0,
zero,271,0,1,200,PASS,199.5,0,0,0,clean,0,0,
zero,271,0,2,200,PASS,199.5,0,0,0,clean,0,0,
zero,271,0,3,200,PASS,199.5,0,0,0,clean,0,0,
zero,271,0,4,200,PASS,199.5,0,0,0,clean,0,0,
zero,271,0,5,200,PASS,199.5,0,0,0,clean,0,0,
zero,271,0,6,200,PASS,199.5,0,0,0,clean,0,0,
zero,271,3000,1,200,PASS,28.2,0,0,0,in_progress,0,0,
zero,271,3000,2,200,PASS,28.2,0,0,0,in_progress,0,0,
zero,271,3000,3,200,PASS,28.2,0,0,0,in_progress,0,0,
zero,271,3000,4,200,PASS,28.2,0,0,0,in_progress,0,0,
zero,271,3000,5,200,PASS,28.2,0,0,0,in_progress,0,0,
zero,271,3000,6,200,PASS,28.2,0,0,0,in_progress,0,0,
zero,271,bench,1,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,2,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,3,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,4,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,5,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,6,200,PASS,294.3,0,0,0,clean,0,0,
zero,280,0,1,200,PASS,190.5,0,0,0,clean,0,0,
zero,280,0,2,200,PASS,190.5,0,0,0,clean,0,0,
zero,280,0,3,200,PASS,190.5,0,0,0,clean,0,0,
zero,280,0,4,200,PASS,190.5,0,0,0,clean,0,0,
zero,280,0,5,200,PASS,190.5,0,0,0,clean,0,0,
zero,280,0,6,200,PASS,190.5,0,0,0,clean,0,0,
zero,280,3000,1,200,PASS,19.1,0,0,0,in_progress,0,0,
zero,280,3000,2,200,PASS,19.1,0,0,0,in_progress,0,0,
zero,280,3000,3,200,PASS,19.1,0,0,0,in_progress,0,0,
zero,280,3000,4,200,PASS,19.1,0,0,0,in_progress,0,0,
zero,280,3000,5,200,PASS,19.1,0,0,0,in_progress,0,0,
zero,280,3000,6,200,PASS,19.1,0,0,0,in_progress,0,0,
zero,280,bench,1,200,PASS,277.5,0,0,0,clean,0,0,
zero,280,bench,2,200,PASS,277.5,0,0,0,clean,0,0,
zero,280,bench,3,200,PASS,277.5,0,0,0,clean,0,0,
zero,280,bench,4,200,PASS,277.5,0,0,0,clean,0,0,
zero,280,bench,5,200,PASS,277.5,0,0,0,clean,0,0,
zero,280,bench,6,200,PASS,277.5,0,0,0,clean,0,0,
zero,289,0,1,200,PASS,178.9,0,0,0,clean,0,0,
zero,289,0,2,200,PASS,178.9,0,0,0,clean,0,0,
zero,289,0,3,200,PASS,178.9,0,0,0,clean,0,0,
zero,289,0,4,200,PASS,178.9,0,0,0,clean,0,0,
zero,289,0,5,200,PASS,178.9,0,0,0,clean,0,0,
zero,289,0,6,200,PASS,178.9,0,0,0,clean,0,0,
zero,289,3000,1,200,PASS,9.3,0,0,0,in_progress,0,0,
zero,289,3000,2,200,PASS,9.3,0,0,0,in_progress,0,0,
zero,289,3000,3,200,PASS,9.3,0,0,0,in_progress,0,0,
zero,289,3000,4,200,PASS,9.3,0,0,0,in_progress,0,0,
zero,289,3000,5,200,PASS,9.3,0,0,0,in_progress,0,0,
zero,289,3000,6,200,PASS,9.3,0,0,0,in_progress,0,0,
zero,289,bench,1,200,PASS,262.6,0,0,0,clean,0,0,
zero,289,bench,2,200,PASS,262.6,0,0,0,clean,0,0,
zero,289,bench,3,200,PASS,261.7,0,0,0,clean,0,0,
zero,289,bench,4,200,PASS,262.6,0,0,0,clean,0,0,
zero,289,bench,5,200,PASS,262.6,0,0,0,clean,0,0,
zero,289,bench,6,200,PASS,262.6,0,0,0,clean,0,0,
