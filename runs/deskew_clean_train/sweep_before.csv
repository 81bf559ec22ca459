kind,fill_us,skew_ps,seed,jitter_ps,status,lock_us,meas_fails,clean_scan_fails,clean_scan_restarts,lock_scan,timeouts,disagree,clean_unseen_lane@tap
idle,100,0,1,200,PASS,314.0,8,0,0,clean,0,0,
idle,100,0,2,200,PASS,312.3,8,0,0,clean,0,0,
idle,100,3000,1,200,FAIL,none,40,32,4,,0,0,2@104 7@104 8@103
idle,100,3000,2,200,PASS,332.2,8,0,0,clean,0,0,
idle,100,bench,1,200,PASS,413.5,0,0,0,clean,0,0,
idle,100,bench,2,200,PASS,413.5,0,0,0,clean,0,0,
idle,103,0,1,200,PASS,311.0,8,0,0,clean,0,0,
idle,103,0,2,200,PASS,311.9,8,0,0,clean,0,0,
idle,103,3000,1,200,PASS,331.8,8,0,0,clean,0,0,
idle,103,3000,2,200,PASS,331.0,8,0,0,clean,0,0,
idle,103,bench,1,200,PASS,410.6,0,0,0,clean,0,0,
idle,103,bench,2,200,PASS,410.6,0,0,0,clean,0,0,
idle,106,0,1,200,PASS,309.7,8,0,0,clean,0,0,
idle,106,0,2,200,PASS,308.9,8,0,0,clean,0,0,
idle,106,3000,1,200,PASS,328.8,8,0,0,clean,0,0,
idle,106,3000,2,200,PASS,329.7,8,0,0,clean,0,0,
idle,106,bench,1,200,PASS,407.6,0,0,0,clean,0,0,
idle,106,bench,2,200,PASS,407.6,0,0,0,clean,0,0,
idle,109,0,1,200,PASS,306.7,8,0,0,clean,0,0,
idle,109,0,2,200,PASS,305.9,8,0,0,clean,0,0,
idle,109,3000,1,200,PASS,325.8,8,0,0,clean,0,0,
idle,109,3000,2,200,FAIL,723.7,24,16,2,clean,0,0,0@103 4@104 7@104
idle,109,bench,1,200,PASS,404.6,0,0,0,clean,0,0,
idle,109,bench,2,200,PASS,404.6,0,0,0,clean,0,0,
idle,112,0,1,200,PASS,303.6,8,0,0,clean,0,0,
idle,112,0,2,200,PASS,302.8,8,0,0,clean,0,0,
idle,112,3000,1,200,PASS,322.8,8,0,0,clean,0,0,
idle,112,3000,2,200,FAIL,720.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,112,bench,1,200,PASS,401.5,0,0,0,clean,0,0,
idle,112,bench,2,200,PASS,401.5,0,0,0,clean,0,0,
idle,115,0,1,200,PASS,300.7,8,0,0,clean,0,0,
idle,115,0,2,200,PASS,299.8,8,0,0,clean,0,0,
idle,115,3000,1,200,PASS,319.8,8,0,0,clean,0,0,
idle,115,3000,2,200,FAIL,717.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,115,bench,1,200,PASS,398.5,0,0,0,clean,0,0,
idle,115,bench,2,200,PASS,398.9,8,0,0,clean,0,0,
idle,118,0,1,200,PASS,297.7,8,0,0,clean,0,0,
idle,118,0,2,200,PASS,296.8,8,0,0,clean,0,0,
idle,118,3000,1,200,PASS,316.8,8,0,0,clean,0,0,
idle,118,3000,2,200,FAIL,714.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,118,bench,1,200,PASS,395.5,0,0,0,clean,0,0,
idle,118,bench,2,200,PASS,394.2,8,0,0,clean,0,0,
idle,121,0,1,200,PASS,294.7,8,0,0,clean,0,0,
idle,121,0,2,200,PASS,293.8,8,0,0,clean,0,0,
idle,121,3000,1,200,PASS,313.8,8,0,0,clean,0,0,
idle,121,3000,2,200,FAIL,711.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,121,bench,1,200,PASS,391.2,8,0,0,clean,0,0,
idle,121,bench,2,200,PASS,391.2,8,0,0,clean,0,0,
idle,124,0,1,200,PASS,291.7,8,0,0,clean,0,0,
idle,124,0,2,200,PASS,290.8,8,0,0,clean,0,0,
idle,124,3000,1,200,PASS,310.8,8,0,0,clean,0,0,
idle,124,3000,2,200,FAIL,708.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,124,bench,1,200,PASS,388.3,8,0,0,clean,0,0,
idle,124,bench,2,200,PASS,388.3,8,0,0,clean,0,0,
idle,127,0,1,200,PASS,288.7,8,0,0,clean,0,0,
idle,127,0,2,200,PASS,287.9,8,0,0,clean,0,0,
idle,127,3000,1,200,PASS,307.8,8,0,0,clean,0,0,
idle,127,3000,2,200,FAIL,705.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,127,bench,1,200,PASS,385.3,8,0,0,clean,0,0,
idle,127,bench,2,200,PASS,385.3,8,0,0,clean,0,0,
idle,130,0,1,200,PASS,285.7,8,0,0,clean,0,0,
idle,130,0,2,200,PASS,284.9,8,0,0,clean,0,0,
idle,130,3000,1,200,PASS,304.8,8,0,0,clean,0,0,
idle,130,3000,2,200,FAIL,702.7,24,16,2,clean,0,0,0@103 4@104 7@104
idle,130,bench,1,200,PASS,382.3,8,0,0,clean,0,0,
idle,130,bench,2,200,PASS,382.3,8,0,0,clean,0,0,
idle,133,0,1,200,PASS,282.7,8,0,0,clean,0,0,
idle,133,0,2,200,PASS,281.9,8,0,0,clean,0,0,
idle,133,3000,1,200,PASS,301.8,8,0,0,clean,0,0,
idle,133,3000,2,200,FAIL,699.7,24,16,2,clean,0,0,0@103 4@104 7@104
idle,133,bench,1,200,PASS,379.3,8,0,0,clean,0,0,
idle,133,bench,2,200,PASS,379.3,8,0,0,clean,0,0,
idle,136,0,1,200,PASS,279.6,8,0,0,clean,0,0,
idle,136,0,2,200,PASS,278.8,8,0,0,clean,0,0,
idle,136,3000,1,200,PASS,298.7,8,0,0,clean,0,0,
idle,136,3000,2,200,FAIL,696.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,136,bench,1,200,PASS,376.2,8,0,0,clean,0,0,
idle,136,bench,2,200,PASS,376.2,8,0,0,clean,0,0,
idle,139,0,1,200,PASS,276.7,8,0,0,clean,0,0,
idle,139,0,2,200,PASS,275.8,8,0,0,clean,0,0,
idle,139,3000,1,200,PASS,295.8,8,0,0,clean,0,0,
idle,139,3000,2,200,FAIL,693.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,139,bench,1,200,PASS,373.2,8,0,0,clean,0,0,
idle,139,bench,2,200,PASS,373.2,8,0,0,clean,0,0,
idle,142,0,1,200,PASS,273.7,8,0,0,clean,0,0,
idle,142,0,2,200,PASS,272.8,8,0,0,clean,0,0,
idle,142,3000,1,200,PASS,292.8,8,0,0,clean,0,0,
idle,142,3000,2,200,FAIL,690.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,142,bench,1,200,PASS,370.2,8,0,0,clean,0,0,
idle,142,bench,2,200,PASS,370.2,8,0,0,clean,0,0,
idle,145,0,1,200,PASS,270.7,8,0,0,clean,0,0,
idle,145,0,2,200,PASS,269.8,8,0,0,clean,0,0,
idle,145,3000,1,200,PASS,289.8,8,0,0,clean,0,0,
idle,145,3000,2,200,FAIL,687.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,145,bench,1,200,PASS,367.2,8,0,0,clean,0,0,
idle,145,bench,2,200,PASS,367.2,8,0,0,clean,0,0,
idle,148,0,1,200,PASS,267.7,8,0,0,clean,0,0,
idle,148,0,2,200,PASS,266.8,8,0,0,clean,0,0,
idle,148,3000,1,200,PASS,286.8,8,0,0,clean,0,0,
idle,148,3000,2,200,FAIL,684.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,148,bench,1,200,PASS,364.2,8,0,0,clean,0,0,
idle,148,bench,2,200,PASS,364.2,8,0,0,clean,0,0,
idle,151,0,1,200,PASS,264.7,8,0,0,clean,0,0,
idle,151,0,2,200,PASS,263.9,8,0,0,clean,0,0,
idle,151,3000,1,200,PASS,283.8,8,0,0,clean,0,0,
idle,151,3000,2,200,FAIL,681.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,151,bench,1,200,PASS,361.3,8,0,0,clean,0,0,
idle,151,bench,2,200,PASS,361.3,8,0,0,clean,0,0,
idle,154,0,1,200,PASS,261.7,8,0,0,clean,0,0,
idle,154,0,2,200,PASS,261.2,8,0,0,clean,0,0,
idle,154,3000,1,200,PASS,280.8,8,0,0,clean,0,0,
idle,154,3000,2,200,FAIL,678.7,24,16,2,clean,0,0,0@103 4@104 7@104
idle,154,bench,1,200,PASS,358.3,8,0,0,clean,0,0,
idle,154,bench,2,200,PASS,358.9,0,0,0,clean,0,0,
idle,157,0,1,200,PASS,258.7,8,0,0,clean,0,0,
idle,157,0,2,200,PASS,258.2,8,0,0,clean,0,0,
idle,157,3000,1,200,PASS,277.8,8,0,0,clean,0,0,
idle,157,3000,2,200,FAIL,675.7,24,16,2,clean,0,0,0@103 4@104 7@104
idle,157,bench,1,200,PASS,355.3,8,0,0,clean,0,0,
idle,157,bench,2,200,PASS,355.9,0,0,0,clean,0,0,
idle,160,0,1,200,PASS,255.9,8,0,0,clean,0,0,
idle,160,0,2,200,PASS,255.1,8,0,0,clean,0,0,
idle,160,3000,1,200,PASS,274.7,8,0,0,clean,0,0,
idle,160,3000,2,200,FAIL,672.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,160,bench,1,200,PASS,352.8,0,0,0,clean,0,0,
idle,160,bench,2,200,PASS,352.8,0,0,0,clean,0,0,
idle,163,0,1,200,PASS,252.9,8,0,0,clean,0,0,
idle,163,0,2,200,PASS,252.1,8,0,0,clean,0,0,
idle,163,3000,1,200,PASS,271.8,8,0,0,clean,0,0,
idle,163,3000,2,200,FAIL,669.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,163,bench,1,200,PASS,349.8,0,0,0,clean,0,0,
idle,163,bench,2,200,PASS,349.8,0,0,0,clean,0,0,
idle,166,0,1,200,PASS,249.9,8,0,0,clean,0,0,
idle,166,0,2,200,PASS,251.7,8,0,0,clean,0,0,
idle,166,3000,1,200,PASS,268.8,8,0,0,clean,0,0,
idle,166,3000,2,200,FAIL,666.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,166,bench,1,200,PASS,346.9,0,0,0,clean,0,0,
idle,166,bench,2,200,PASS,346.9,0,0,0,clean,0,0,
idle,169,0,1,200,PASS,250.3,8,0,0,clean,0,0,
idle,169,0,2,200,PASS,249.6,8,0,0,clean,0,0,
idle,169,3000,1,200,PASS,265.8,8,0,0,clean,0,0,
idle,169,3000,2,200,FAIL,663.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,169,bench,1,200,PASS,343.9,0,0,0,clean,0,0,
idle,169,bench,2,200,PASS,343.9,0,0,0,clean,0,0,
idle,172,0,1,200,PASS,247.2,8,0,0,clean,0,0,
idle,172,0,2,200,PASS,249.9,8,0,0,clean,0,0,
idle,172,3000,1,200,PASS,262.8,8,0,0,clean,0,0,
idle,172,3000,2,200,FAIL,660.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,172,bench,1,200,PASS,340.9,0,0,0,clean,0,0,
idle,172,bench,2,200,PASS,340.9,0,0,0,clean,0,0,
idle,175,0,1,200,PASS,246.0,8,0,0,clean,0,0,
idle,175,0,2,200,PASS,247.5,8,0,0,clean,0,0,
idle,175,3000,1,200,PASS,259.8,8,0,0,clean,0,0,
idle,175,3000,2,200,FAIL,657.6,24,16,2,clean,0,0,0@103 4@104 7@104
idle,175,bench,1,200,PASS,337.9,0,0,0,clean,0,0,
idle,175,bench,2,200,PASS,337.9,0,0,0,clean,0,0,
idle,178,0,1,200,PASS,245.4,8,0,0,clean,0,0,
idle,178,0,2,200,PASS,243.8,8,0,0,clean,0,0,
idle,178,3000,1,200,PASS,258.5,8,0,0,clean,0,0,
idle,178,3000,2,200,PASS,260.3,8,0,0,clean,0,0,
idle,178,bench,1,200,PASS,334.9,0,0,0,clean,0,0,
idle,178,bench,2,200,PASS,334.9,0,0,0,clean,0,0,
idle,181,0,1,200,PASS,242.4,8,0,0,clean,0,0,
idle,181,0,2,200,PASS,242.6,8,0,0,clean,0,0,
idle,181,3000,1,200,PASS,454.2,16,8,1,clean,0,0,9@104
idle,181,3000,2,200,PASS,257.4,8,0,0,clean,0,0,
idle,181,bench,1,200,PASS,331.9,0,0,0,clean,0,0,
idle,181,bench,2,200,PASS,331.9,0,0,0,clean,0,0,
idle,184,0,1,200,PASS,241.9,8,0,0,clean,0,0,
idle,184,0,2,200,PASS,242.0,8,0,0,clean,0,0,
idle,184,3000,1,200,PASS,451.6,16,8,1,clean,0,0,1@104 7@104
idle,184,3000,2,200,PASS,255.9,8,0,0,clean,0,0,
idle,184,bench,1,200,PASS,328.8,0,0,0,clean,0,0,
idle,184,bench,2,200,PASS,328.8,0,0,0,clean,0,0,
idle,187,0,1,200,PASS,240.6,8,0,0,clean,0,0,
idle,187,0,2,200,PASS,240.2,8,0,0,clean,1,0,
idle,187,3000,1,200,PASS,254.6,8,0,0,clean,0,0,
idle,187,3000,2,200,PASS,254.7,8,0,0,clean,0,0,
idle,187,bench,1,200,PASS,325.8,0,0,0,clean,0,0,
idle,187,bench,2,200,PASS,325.8,0,0,0,clean,0,0,
idle,190,0,1,200,PASS,240.3,8,0,0,clean,0,0,
idle,190,0,2,200,PASS,237.0,8,0,0,clean,0,0,
idle,190,3000,1,200,PASS,252.7,8,0,0,clean,0,0,
idle,190,3000,2,200,PASS,449.1,16,8,1,clean,0,0,7@104
idle,190,bench,1,200,PASS,322.9,0,0,0,clean,0,0,
idle,190,bench,2,200,PASS,322.9,0,0,0,clean,0,0,
idle,193,0,1,200,PASS,237.4,8,0,0,clean,0,0,
idle,193,0,2,200,PASS,237.2,8,0,0,clean,0,0,
idle,193,3000,1,200,PASS,249.6,8,0,0,clean,0,0,
idle,193,3000,2,200,PASS,251.2,8,0,0,clean,0,0,
idle,193,bench,1,200,PASS,319.9,0,0,0,clean,0,0,
idle,193,bench,2,200,PASS,319.9,0,0,0,clean,0,0,
idle,196,0,1,200,PASS,234.4,8,0,0,clean,0,0,
idle,196,0,2,200,PASS,234.2,8,0,0,clean,0,0,
idle,196,3000,1,200,PASS,447.8,16,8,1,clean,0,0,9@104
idle,196,3000,2,200,PASS,248.2,8,0,0,clean,0,0,
idle,196,bench,1,200,PASS,316.9,0,0,0,clean,0,0,
idle,196,bench,2,200,PASS,316.9,0,0,0,clean,0,0,
idle,199,0,1,200,PASS,232.9,8,0,0,clean,0,0,
idle,199,0,2,200,PASS,232.9,8,0,0,clean,0,0,
idle,199,3000,1,200,FAIL,643.2,24,16,2,clean,0,0,0@104 1@104 2@104
idle,199,3000,2,200,PASS,443.4,16,8,1,clean,0,0,8@104
idle,199,bench,1,200,PASS,306.3,0,0,0,clean,0,0,
idle,199,bench,2,200,FAIL,555.0,8,8,1,clean,0,0,9@109
idle,200,0,1,0,PASS,184.0,8,0,0,clean,0,0,
idle,200,0,1,100,PASS,204.5,8,0,0,clean,0,0,
idle,200,0,1,150,PASS,217.6,8,0,0,clean,0,0,
idle,200,0,1,200,PASS,231.9,8,0,0,clean,0,0,
idle,200,0,1,50,PASS,191.7,8,0,0,clean,0,0,
idle,200,0,2,0,PASS,184.0,8,0,0,clean,0,0,
idle,200,0,2,100,PASS,204.8,8,0,0,clean,0,0,
idle,200,0,2,150,PASS,218.2,8,0,0,clean,0,0,
idle,200,0,2,200,PASS,234.3,8,0,0,clean,0,0,
idle,200,0,2,50,PASS,192.6,8,0,0,clean,0,0,
idle,200,0,3,0,PASS,184.0,8,0,0,clean,0,0,
idle,200,0,3,100,PASS,203.7,8,0,0,clean,0,0,
idle,200,0,3,150,PASS,218.4,8,0,0,clean,0,0,
idle,200,0,3,200,PASS,232.9,8,0,0,clean,0,0,
idle,200,0,3,50,PASS,192.6,8,0,0,clean,0,0,
idle,200,0,4,0,PASS,184.0,8,0,0,clean,0,0,
idle,200,0,4,100,PASS,204.6,8,0,0,clean,0,0,
idle,200,0,4,150,PASS,219.0,8,0,0,clean,0,0,
idle,200,0,4,200,PASS,234.2,8,0,0,clean,0,0,
idle,200,0,4,50,PASS,192.6,8,0,0,clean,0,0,
idle,200,0,5,0,PASS,184.0,8,0,0,clean,0,0,
idle,200,0,5,100,PASS,203.9,8,0,0,clean,0,0,
idle,200,0,5,150,PASS,218.3,8,0,0,clean,0,0,
idle,200,0,5,200,PASS,231.8,8,0,0,clean,0,0,
idle,200,0,5,50,PASS,191.7,8,0,0,clean,0,0,
idle,200,0,6,0,PASS,184.0,8,0,0,clean,0,0,
idle,200,0,6,100,PASS,203.9,8,0,0,clean,0,0,
idle,200,0,6,150,PASS,218.5,8,0,0,clean,0,0,
idle,200,0,6,200,PASS,234.4,8,0,0,clean,0,0,
idle,200,0,6,50,PASS,192.6,8,0,0,clean,0,0,
idle,200,3000,1,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,3000,1,100,FAIL,559.2,24,16,2,clean,0,0,2@105 3@105
idle,200,3000,1,150,PASS,232.3,8,0,0,clean,0,0,
idle,200,3000,1,200,PASS,445.0,16,8,1,clean,0,0,1@104
idle,200,3000,1,50,PASS,198.0,8,0,0,clean,0,0,
idle,200,3000,2,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,3000,2,100,PASS,214.4,8,0,0,clean,0,0,
idle,200,3000,2,150,FAIL,603.6,24,16,2,clean,0,0,2@104 2@105 6@104
idle,200,3000,2,200,PASS,247.9,8,0,0,clean,0,0,
idle,200,3000,2,50,PASS,198.9,8,0,0,clean,0,0,
idle,200,3000,3,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,3000,3,100,FAIL,731.8,32,24,3,clean,0,0,1@105 2@105 9@105
idle,200,3000,3,150,PASS,231.4,8,0,0,clean,0,0,
idle,200,3000,3,200,PASS,247.7,8,0,0,clean,0,0,
idle,200,3000,3,50,PASS,198.9,8,0,0,clean,0,0,
idle,200,3000,4,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,3000,4,100,FAIL,561.3,24,16,2,clean,0,0,5@105 8@105
idle,200,3000,4,150,PASS,417.7,16,8,1,clean,0,0,2@104 5@104
idle,200,3000,4,200,FAIL,640.3,24,16,2,clean,0,0,1@104
idle,200,3000,4,50,PASS,198.9,8,0,0,clean,0,0,
idle,200,3000,5,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,3000,5,100,PASS,388.3,16,8,1,clean,0,0,9@105
idle,200,3000,5,150,PASS,417.7,16,8,1,clean,0,0,3@105
idle,200,3000,5,200,PASS,444.2,16,8,1,clean,0,0,1@104
idle,200,3000,5,50,PASS,198.0,8,0,0,clean,0,0,
idle,200,3000,6,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,3000,6,100,PASS,386.2,16,8,1,clean,0,0,7@105
idle,200,3000,6,150,PASS,232.3,8,0,0,clean,0,0,
idle,200,3000,6,200,FAIL,643.7,24,16,2,clean,0,0,2@104 9@104
idle,200,3000,6,50,PASS,198.1,8,0,0,clean,0,0,
idle,200,bench,1,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,bench,1,100,PASS,280.9,8,0,0,clean,0,0,
idle,200,bench,1,150,PASS,299.2,0,0,0,clean,0,0,
idle,200,bench,1,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,1,50,PASS,254.4,8,0,0,clean,0,0,
idle,200,bench,2,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,bench,2,100,PASS,281.0,8,0,0,clean,0,0,
idle,200,bench,2,150,PASS,298.3,0,0,0,clean,0,0,
idle,200,bench,2,200,FAIL,553.9,8,8,1,clean,0,0,9@109
idle,200,bench,2,50,PASS,254.4,8,0,0,clean,0,0,
idle,200,bench,3,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,bench,3,100,PASS,280.8,8,0,0,clean,0,0,
idle,200,bench,3,150,PASS,299.2,0,0,0,clean,0,0,
idle,200,bench,3,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,3,50,PASS,254.4,8,0,0,clean,0,0,
idle,200,bench,4,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,bench,4,100,PASS,280.3,8,0,0,clean,0,0,
idle,200,bench,4,150,PASS,299.2,0,0,0,clean,0,0,
idle,200,bench,4,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,4,50,PASS,254.4,8,0,0,clean,0,0,
idle,200,bench,5,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,bench,5,100,PASS,280.8,8,0,0,clean,0,0,
idle,200,bench,5,150,PASS,299.2,0,0,0,clean,0,0,
idle,200,bench,5,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,5,50,PASS,254.4,8,0,0,clean,0,0,
idle,200,bench,6,0,PASS,185.2,8,0,0,clean,0,0,
idle,200,bench,6,100,PASS,282.7,8,0,0,clean,0,0,
idle,200,bench,6,150,PASS,299.2,0,0,0,clean,0,0,
idle,200,bench,6,200,PASS,305.3,0,0,0,clean,0,0,
idle,200,bench,6,50,PASS,254.4,8,0,0,clean,0,0,
idle,202,0,1,200,PASS,231.7,8,0,0,clean,0,0,
idle,202,0,2,200,PASS,232.2,8,0,0,clean,0,0,
idle,202,3000,1,200,PASS,246.5,8,0,0,clean,0,0,
idle,202,3000,2,200,PASS,247.3,8,0,0,clean,0,0,
idle,202,bench,1,200,PASS,303.3,0,0,0,clean,0,0,
idle,202,bench,2,200,FAIL,552.0,8,8,1,clean,0,0,9@109
idle,205,0,1,200,PASS,230.5,8,0,0,clean,0,0,
idle,205,0,2,200,PASS,229.7,8,0,0,clean,0,0,
idle,205,3000,1,200,PASS,244.3,8,0,0,clean,0,0,
idle,205,3000,2,200,PASS,244.4,8,0,0,clean,0,0,
idle,205,bench,1,200,PASS,300.3,0,0,0,clean,0,0,
idle,205,bench,2,200,FAIL,549.0,8,8,1,clean,0,0,9@109
idle,208,0,1,200,PASS,229.1,8,0,0,clean,0,0,
idle,208,0,2,200,PASS,228.2,8,0,0,clean,0,0,
idle,208,3000,1,200,PASS,241.5,8,0,0,clean,0,0,
idle,208,3000,2,200,PASS,242.9,8,0,0,clean,0,0,
idle,208,bench,1,200,PASS,297.2,0,0,0,clean,0,0,
idle,208,bench,2,200,PASS,298.1,0,0,0,clean,0,0,
idle,211,0,1,200,PASS,226.2,8,0,0,clean,1,0,
idle,211,0,2,200,PASS,227.8,8,0,0,clean,0,0,
idle,211,3000,1,200,PASS,241.0,8,0,0,clean,0,0,
idle,211,3000,2,200,PASS,240.8,8,0,0,clean,0,0,
idle,211,bench,1,200,PASS,296.0,0,0,0,clean,0,0,
idle,211,bench,2,200,PASS,296.0,0,0,0,clean,0,0,
idle,214,0,1,200,PASS,223.5,8,0,0,clean,1,0,
idle,214,0,2,200,PASS,224.8,8,0,0,clean,0,0,
idle,214,3000,1,200,PASS,239.6,8,0,0,clean,0,0,
idle,214,3000,2,200,PASS,237.8,8,0,0,clean,0,0,
idle,214,bench,1,200,PASS,293.0,0,0,0,clean,0,0,
idle,214,bench,2,200,PASS,293.0,0,0,0,clean,0,0,
idle,217,0,1,200,PASS,224.3,8,0,0,clean,0,0,
idle,217,0,2,200,PASS,223.5,8,0,0,clean,0,0,
idle,217,3000,1,200,PASS,237.4,8,0,0,clean,0,0,
idle,217,3000,2,200,PASS,434.9,16,8,1,clean,0,0,1@104
idle,217,bench,1,200,PASS,290.0,0,0,0,clean,0,0,
idle,217,bench,2,200,PASS,290.0,0,0,0,clean,0,0,
idle,218,0,1,0,PASS,173.8,8,0,0,clean,0,0,
idle,218,0,1,100,PASS,193.5,8,0,0,clean,0,0,
idle,218,0,1,150,PASS,208.3,8,0,0,clean,0,0,
idle,218,0,1,200,PASS,223.3,8,0,0,clean,0,0,
idle,218,0,1,50,PASS,181.5,8,0,0,clean,0,0,
idle,218,0,2,0,PASS,173.8,8,0,0,clean,0,0,
idle,218,0,2,100,PASS,193.1,8,0,0,clean,0,0,
idle,218,0,2,150,PASS,209.0,8,0,0,clean,0,0,
idle,218,0,2,200,PASS,216.2,0,0,0,clean,0,0,
idle,218,0,2,50,PASS,181.5,8,0,0,clean,0,0,
idle,218,0,3,0,PASS,173.8,8,0,0,clean,0,0,
idle,218,0,3,100,PASS,192.8,8,0,0,clean,0,0,
idle,218,0,3,150,PASS,207.9,8,0,0,clean,0,0,
idle,218,0,3,200,PASS,222.8,8,0,0,clean,1,0,
idle,218,0,3,50,PASS,181.5,8,0,0,clean,0,0,
idle,218,0,4,0,PASS,173.8,8,0,0,clean,0,0,
idle,218,0,4,100,PASS,193.8,8,0,0,clean,0,0,
idle,218,0,4,150,PASS,208.2,8,0,0,clean,0,0,
idle,218,0,4,200,PASS,222.5,8,0,0,clean,0,0,
idle,218,0,4,50,PASS,182.3,8,0,0,clean,0,0,
idle,218,0,5,0,PASS,173.8,8,0,0,clean,0,0,
idle,218,0,5,100,PASS,193.5,8,0,0,clean,0,0,
idle,218,0,5,150,PASS,207.2,8,0,0,clean,0,0,
idle,218,0,5,200,PASS,217.0,0,0,0,clean,0,0,
idle,218,0,5,50,PASS,182.3,8,0,0,clean,0,0,
idle,218,0,6,0,PASS,173.8,8,0,0,clean,0,0,
idle,218,0,6,100,PASS,194.3,8,0,0,clean,0,0,
idle,218,0,6,150,PASS,208.1,8,0,0,clean,0,0,
idle,218,0,6,200,PASS,222.6,8,0,0,clean,0,0,
idle,218,0,6,50,PASS,182.3,8,0,0,clean,0,0,
idle,218,3000,1,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,3000,1,100,PASS,205.7,8,0,0,clean,0,0,
idle,218,3000,1,150,PASS,406.8,16,8,1,clean,0,0,3@105
idle,218,3000,1,200,FAIL,626.3,16,16,2,clean,0,0,1@104 7@104
idle,218,3000,1,50,PASS,188.6,8,0,0,clean,0,0,
idle,218,3000,2,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,3000,2,100,PASS,204.9,8,0,0,clean,0,0,
idle,218,3000,2,150,PASS,223.0,8,0,0,clean,0,0,
idle,218,3000,2,200,FAIL,625.4,16,16,2,clean,0,0,0@103 2@104 7@104
idle,218,3000,2,50,PASS,188.6,8,0,0,clean,0,0,
idle,218,3000,3,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,3000,3,100,PASS,205.0,8,0,0,clean,0,0,
idle,218,3000,3,150,PASS,407.5,16,8,1,clean,0,0,5@105
idle,218,3000,3,200,PASS,238.3,8,0,0,clean,0,0,
idle,218,3000,3,50,PASS,187.8,8,0,0,clean,0,0,
idle,218,3000,4,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,3000,4,100,PASS,375.9,16,8,1,clean,0,0,4@105
idle,218,3000,4,150,PASS,221.9,8,0,0,clean,0,0,
idle,218,3000,4,200,PASS,237.4,8,0,0,clean,0,0,
idle,218,3000,4,50,PASS,187.9,8,0,0,clean,0,0,
idle,218,3000,5,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,3000,5,100,PASS,204.0,8,0,0,clean,0,0,
idle,218,3000,5,150,PASS,407.5,16,8,1,clean,0,0,2@105
idle,218,3000,5,200,PASS,231.0,0,0,0,clean,0,0,
idle,218,3000,5,50,PASS,188.6,8,0,0,clean,0,0,
idle,218,3000,6,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,3000,6,100,PASS,377.7,16,8,1,clean,0,0,3@105
idle,218,3000,6,150,PASS,407.6,16,8,1,clean,0,0,2@105 5@104
idle,218,3000,6,200,PASS,235.6,8,0,0,clean,0,0,
idle,218,3000,6,50,PASS,188.6,8,0,0,clean,0,0,
idle,218,bench,1,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,bench,1,100,PASS,264.3,0,0,0,clean,0,0,
idle,218,bench,1,150,PASS,278.8,0,0,0,clean,0,0,
idle,218,bench,1,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,1,50,PASS,244.8,8,0,0,clean,0,0,
idle,218,bench,2,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,bench,2,100,PASS,264.3,0,0,0,clean,0,0,
idle,218,bench,2,150,PASS,278.8,0,0,0,clean,0,0,
idle,218,bench,2,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,2,50,PASS,244.8,8,0,0,clean,0,0,
idle,218,bench,3,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,bench,3,100,PASS,264.3,0,0,0,clean,0,0,
idle,218,bench,3,150,PASS,278.8,0,0,0,clean,0,0,
idle,218,bench,3,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,3,50,PASS,244.8,8,0,0,clean,0,0,
idle,218,bench,4,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,bench,4,100,PASS,263.4,0,0,0,clean,0,0,
idle,218,bench,4,150,PASS,278.8,0,0,0,clean,0,0,
idle,218,bench,4,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,4,50,PASS,244.8,8,0,0,clean,0,0,
idle,218,bench,5,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,bench,5,100,PASS,264.3,0,0,0,clean,0,0,
idle,218,bench,5,150,FAIL,756.9,16,16,2,clean,0,0,9@110
idle,218,bench,5,200,PASS,288.2,0,0,0,clean,0,0,
idle,218,bench,5,50,PASS,244.8,8,0,0,clean,0,0,
idle,218,bench,6,0,PASS,175.0,8,0,0,clean,0,0,
idle,218,bench,6,100,PASS,264.3,0,0,0,clean,0,0,
idle,218,bench,6,150,PASS,278.8,0,0,0,clean,0,0,
idle,218,bench,6,200,PASS,289.0,0,0,0,clean,0,0,
idle,218,bench,6,50,PASS,244.8,8,0,0,clean,0,0,
idle,220,0,1,200,PASS,216.7,0,0,0,clean,0,0,
idle,220,0,2,200,PASS,215.0,0,0,0,clean,0,0,
idle,220,3000,1,200,PASS,229.8,0,0,0,clean,0,0,
idle,220,3000,2,200,PASS,230.7,0,0,0,clean,0,0,
idle,220,bench,1,200,PASS,287.0,0,0,0,clean,0,0,
idle,220,bench,2,200,PASS,287.0,0,0,0,clean,0,0,
idle,223,0,1,200,PASS,214.6,0,0,0,clean,0,0,
idle,223,0,2,200,PASS,212.9,0,0,0,clean,0,0,
idle,223,3000,1,200,PASS,227.7,0,0,0,clean,0,0,
idle,223,3000,2,200,PASS,228.5,0,0,0,clean,0,0,
idle,223,bench,1,200,PASS,284.0,0,0,0,clean,0,0,
idle,223,bench,2,200,PASS,284.0,0,0,0,clean,0,0,
idle,226,0,1,200,PASS,211.6,0,0,0,clean,0,0,
idle,226,0,2,200,PASS,213.3,0,0,0,clean,0,0,
idle,226,3000,1,200,PASS,224.7,0,0,0,clean,0,0,
idle,226,3000,2,200,FAIL,1018.1,32,32,4,clean,0,0,1@103 2@104 5@104 9@104
idle,226,bench,1,200,PASS,281.0,0,0,0,clean,0,0,
idle,226,bench,2,200,PASS,281.0,0,0,0,clean,0,0,
idle,229,0,1,200,PASS,208.6,0,0,0,clean,0,0,
idle,229,0,2,200,PASS,211.1,0,0,0,clean,0,0,
idle,229,3000,1,200,PASS,421.8,8,8,1,clean,0,0,3@103
idle,229,3000,2,200,PASS,224.3,0,0,0,clean,0,0,
idle,229,bench,1,200,PASS,278.0,0,0,0,clean,0,0,
idle,229,bench,2,200,PASS,278.0,0,0,0,clean,0,0,
idle,232,0,1,200,PASS,208.9,0,0,0,clean,0,0,
idle,232,0,2,200,PASS,208.9,0,0,0,clean,0,0,
idle,232,3000,1,200,PASS,419.5,8,8,1,clean,0,0,3@103
idle,232,3000,2,200,PASS,221.2,0,0,0,clean,0,0,
idle,232,bench,1,200,PASS,275.0,0,0,0,clean,0,0,
idle,232,bench,2,200,PASS,275.0,0,0,0,clean,0,0,
idle,235,0,1,200,PASS,205.9,0,0,0,clean,0,0,
idle,235,0,2,200,PASS,205.9,0,0,0,clean,0,0,
idle,235,3000,1,200,PASS,416.5,8,8,1,clean,0,0,3@103
idle,235,3000,2,200,PASS,218.2,0,0,0,clean,0,0,
idle,235,bench,1,200,PASS,272.0,0,0,0,clean,0,0,
idle,235,bench,2,200,PASS,272.0,0,0,0,clean,0,0,
idle,238,0,1,200,PASS,202.9,0,0,0,clean,0,0,
idle,238,0,2,200,PASS,202.9,0,0,0,clean,0,0,
idle,238,3000,1,200,PASS,413.5,8,8,1,clean,0,0,3@103
idle,238,3000,2,200,PASS,215.2,0,0,0,clean,0,0,
idle,238,bench,1,200,PASS,269.0,0,0,0,clean,0,0,
idle,238,bench,2,200,PASS,269.0,0,0,0,clean,0,0,
idle,241,0,1,200,PASS,199.9,0,0,0,clean,0,0,
idle,241,0,2,200,PASS,199.9,0,0,0,clean,0,0,
idle,241,3000,1,200,PASS,410.6,8,8,1,clean,0,0,3@103
idle,241,3000,2,200,PASS,212.2,0,0,0,clean,0,0,
idle,241,bench,1,200,PASS,266.0,0,0,0,clean,0,0,
idle,241,bench,2,200,PASS,266.0,0,0,0,clean,0,0,
idle,244,0,1,200,PASS,197.0,0,0,0,clean,0,0,
idle,244,0,2,200,PASS,197.0,0,0,0,clean,0,0,
idle,244,3000,1,200,PASS,407.6,8,8,1,clean,0,0,3@103
idle,244,3000,2,200,PASS,209.2,0,0,0,clean,0,0,
idle,244,bench,1,200,PASS,263.0,0,0,0,clean,0,0,
idle,244,bench,2,200,PASS,263.0,0,0,0,clean,0,0,
idle,247,0,1,200,PASS,194.0,0,0,0,clean,0,0,
idle,247,0,2,200,PASS,194.0,0,0,0,clean,0,0,
idle,247,3000,1,200,PASS,404.6,8,8,1,clean,0,0,3@103
idle,247,3000,2,200,PASS,206.2,0,0,0,clean,0,0,
idle,247,bench,1,200,PASS,260.0,0,0,0,clean,0,0,
idle,247,bench,2,200,PASS,260.0,0,0,0,clean,0,0,
idle,250,0,1,200,PASS,191.0,0,0,0,clean,0,0,
idle,250,0,2,200,PASS,191.0,0,0,0,clean,0,0,
idle,250,3000,1,200,PASS,401.6,8,8,1,clean,0,0,3@103
idle,250,3000,2,200,PASS,203.3,0,0,0,clean,0,0,
idle,250,bench,1,200,PASS,257.0,0,0,0,clean,0,0,
idle,250,bench,2,200,PASS,257.0,0,0,0,clean,0,0,
idle,253,0,1,200,PASS,188.0,0,0,0,clean,0,0,
idle,253,0,2,200,PASS,188.0,0,0,0,clean,0,0,
idle,253,3000,1,200,PASS,398.6,8,8,1,clean,0,0,3@103
idle,253,3000,2,200,PASS,200.3,0,0,0,clean,0,0,
idle,253,bench,1,200,PASS,254.0,0,0,0,clean,0,0,
idle,253,bench,2,200,PASS,254.0,0,0,0,clean,0,0,
idle,256,0,1,200,PASS,184.9,0,0,0,clean,0,0,
idle,256,0,2,200,PASS,184.9,0,0,0,clean,0,0,
idle,256,3000,1,200,PASS,395.5,8,8,1,clean,0,0,3@103
idle,256,3000,2,200,PASS,197.2,0,0,0,clean,0,0,
idle,256,bench,1,200,PASS,250.9,0,0,0,clean,0,0,
idle,256,bench,2,200,PASS,250.9,0,0,0,clean,0,0,
idle,259,0,1,200,PASS,181.9,0,0,0,in_progress,0,0,
idle,259,0,2,200,PASS,181.9,0,0,0,in_progress,0,0,
idle,259,3000,1,200,PASS,392.5,8,0,0,clean,0,0,
idle,259,3000,2,200,FAIL,788.1,24,16,2,clean,0,0,1@104 3@104 8@104
idle,259,bench,1,200,PASS,248.0,0,0,0,in_progress,0,0,
idle,259,bench,2,200,PASS,248.0,0,0,0,in_progress,0,0,
idle,262,0,1,200,PASS,178.9,0,0,0,in_progress,0,0,
idle,262,0,2,200,PASS,178.9,0,0,0,in_progress,0,0,
idle,262,3000,1,200,PASS,192.9,0,0,0,in_progress,0,0,
idle,262,3000,2,200,PASS,393.0,8,0,0,clean,0,0,
idle,262,bench,1,200,PASS,245.0,0,0,0,in_progress,0,0,
idle,262,bench,2,200,PASS,245.0,0,0,0,in_progress,0,0,
idle,265,0,1,200,PASS,175.9,0,0,0,in_progress,0,0,
idle,265,0,2,200,PASS,175.9,0,0,0,in_progress,0,0,
idle,265,3000,1,200,PASS,192.5,0,0,0,in_progress,0,0,
idle,265,3000,2,200,PASS,390.8,8,0,0,clean,0,0,
idle,265,bench,1,200,PASS,242.0,0,0,0,in_progress,0,0,
idle,265,bench,2,200,PASS,242.0,0,0,0,in_progress,0,0,
idle,268,0,1,200,PASS,172.9,0,0,0,in_progress,0,0,
idle,268,0,2,200,PASS,172.9,0,0,0,in_progress,0,0,
idle,268,3000,1,200,PASS,191.2,0,0,0,in_progress,0,0,
idle,268,3000,2,200,FAIL,783.4,24,16,2,clean,0,0,0@103 3@104
idle,268,bench,1,200,PASS,239.0,0,0,0,in_progress,0,0,
idle,268,bench,2,200,PASS,239.0,0,0,0,in_progress,0,0,
idle,271,0,1,200,PASS,170.0,0,0,0,in_progress,0,0,
idle,271,0,2,200,PASS,170.0,0,0,0,in_progress,0,0,
idle,271,3000,1,200,PASS,188.2,0,0,0,in_progress,0,0,
idle,271,3000,2,200,FAIL,780.4,24,16,2,clean,0,0,0@103 3@104
idle,271,bench,1,200,PASS,236.0,0,0,0,in_progress,0,0,
idle,271,bench,2,200,PASS,236.0,0,0,0,in_progress,0,0,
idle,274,0,1,200,PASS,167.8,0,0,0,in_progress,0,0,
idle,274,0,2,200,PASS,167.8,0,0,0,in_progress,0,0,
idle,274,3000,1,200,PASS,185.2,0,0,0,in_progress,0,0,
idle,274,3000,2,200,FAIL,777.4,24,16,2,clean,0,0,0@103 3@104
idle,274,bench,1,200,PASS,233.0,0,0,0,in_progress,0,0,
idle,274,bench,2,200,PASS,233.0,0,0,0,in_progress,0,0,
idle,277,0,1,200,PASS,165.7,0,0,0,in_progress,0,0,
idle,277,0,2,200,PASS,165.7,0,0,0,in_progress,0,0,
idle,277,3000,1,200,PASS,182.2,0,0,0,in_progress,0,0,
idle,277,3000,2,200,FAIL,774.5,24,16,2,clean,0,0,0@103 3@104
idle,277,bench,1,200,PASS,230.0,0,0,0,in_progress,0,0,
idle,277,bench,2,200,PASS,230.0,0,0,0,in_progress,0,0,
idle,280,0,1,200,PASS,164.3,0,0,0,in_progress,0,0,
idle,280,0,2,200,PASS,165.2,0,0,0,in_progress,0,0,
idle,280,3000,1,200,PASS,179.1,0,0,0,in_progress,0,0,
idle,280,3000,2,200,FAIL,771.4,24,16,2,clean,0,0,0@103 3@104
idle,280,bench,1,200,PASS,226.9,0,0,0,in_progress,0,0,
idle,280,bench,2,200,PASS,476.5,8,0,0,clean,0,0,
idle,283,0,1,200,PASS,346.0,8,0,0,clean,0,0,
idle,283,0,2,200,PASS,163.0,0,0,0,in_progress,0,0,
idle,283,3000,1,200,PASS,176.2,0,0,0,in_progress,0,0,
idle,283,3000,2,200,FAIL,768.4,24,16,2,clean,0,0,0@103 3@104
idle,283,bench,1,200,PASS,473.5,8,0,0,clean,0,0,
idle,283,bench,2,200,PASS,473.5,8,0,0,clean,0,0,
idle,286,0,1,200,PASS,345.6,8,0,0,clean,0,0,
idle,286,0,2,200,PASS,343.9,8,0,0,clean,0,0,
idle,286,3000,1,200,PASS,173.2,0,0,0,in_progress,0,0,
idle,286,3000,2,200,FAIL,765.4,24,16,2,clean,0,0,0@103 3@104
idle,286,bench,1,200,PASS,470.5,8,0,0,clean,0,0,
idle,286,bench,2,200,PASS,470.5,8,0,0,clean,0,0,
idle,289,0,1,200,PASS,342.6,8,0,0,clean,0,0,
idle,289,0,2,200,PASS,343.4,8,0,0,clean,0,0,
idle,289,3000,1,200,PASS,170.2,0,0,0,in_progress,0,0,
idle,289,3000,2,200,FAIL,762.4,24,16,2,clean,0,0,0@103 3@104
idle,289,bench,1,200,PASS,467.5,8,0,0,clean,0,0,
idle,289,bench,2,200,PASS,467.5,8,0,0,clean,0,0,
zero,100,0,1,200,PASS,246.0,8,0,0,clean,0,0,
zero,100,0,2,200,PASS,246.0,8,0,0,clean,0,0,
zero,100,0,3,200,PASS,246.0,8,0,0,clean,0,0,
zero,100,0,4,200,PASS,247.7,8,0,0,clean,0,0,
zero,100,0,5,200,PASS,245.2,8,0,0,clean,0,0,
zero,100,0,6,200,PASS,244.3,8,0,0,clean,0,0,
zero,100,3000,1,200,PASS,64.8,0,0,0,in_progress,0,0,
zero,100,3000,2,200,PASS,64.8,0,0,0,in_progress,0,0,
zero,100,3000,3,200,PASS,64.8,0,0,0,in_progress,0,0,
zero,100,3000,4,200,PASS,64.8,0,0,0,in_progress,0,0,
zero,100,3000,5,200,PASS,64.8,0,0,0,in_progress,0,0,
zero,100,3000,6,200,PASS,64.8,0,0,0,in_progress,0,0,
zero,100,bench,1,200,PASS,339.3,0,0,0,clean,0,0,
zero,100,bench,2,200,PASS,339.3,0,0,0,clean,0,0,
zero,100,bench,3,200,PASS,339.3,0,0,0,clean,0,0,
zero,100,bench,4,200,PASS,339.3,0,0,0,clean,0,0,
zero,100,bench,5,200,PASS,339.3,0,0,0,clean,0,0,
zero,100,bench,6,200,PASS,339.3,0,0,0,clean,0,0,
zero,109,0,1,200,PASS,237.1,8,0,0,clean,0,0,
zero,109,0,2,200,PASS,237.1,8,0,0,clean,0,0,
zero,109,0,3,200,PASS,237.1,8,0,0,clean,0,0,
zero,109,0,4,200,PASS,238.8,8,0,0,clean,0,0,
zero,109,0,5,200,PASS,236.2,8,0,0,clean,0,0,
zero,109,0,6,200,PASS,235.4,8,0,0,clean,0,0,
zero,109,3000,1,200,PASS,251.1,8,0,0,clean,0,0,
zero,109,3000,2,200,PASS,251.1,8,0,0,clean,0,0,
zero,109,3000,3,200,PASS,251.3,8,0,0,clean,0,0,
zero,109,3000,4,200,PASS,251.9,8,0,0,clean,0,0,
zero,109,3000,5,200,PASS,251.9,8,0,0,clean,0,0,
zero,109,3000,6,200,PASS,449.4,16,8,1,clean,0,0,3@104
zero,109,bench,1,200,PASS,321.8,0,0,0,clean,0,0,
zero,109,bench,2,200,PASS,322.6,0,0,0,clean,0,0,
zero,109,bench,3,200,PASS,322.6,0,0,0,clean,0,0,
zero,109,bench,4,200,PASS,322.6,0,0,0,clean,0,0,
zero,109,bench,5,200,PASS,322.6,0,0,0,clean,0,0,
zero,109,bench,6,200,PASS,322.6,0,0,0,clean,0,0,
zero,118,0,1,200,PASS,228.0,8,0,0,clean,0,0,
zero,118,0,2,200,PASS,228.0,8,0,0,clean,0,0,
zero,118,0,3,200,PASS,228.0,8,0,0,clean,0,0,
zero,118,0,4,200,PASS,229.7,8,0,0,clean,0,0,
zero,118,0,5,200,PASS,227.2,8,0,0,clean,0,0,
zero,118,0,6,200,PASS,226.3,8,0,0,clean,0,0,
zero,118,3000,1,200,PASS,242.0,8,0,0,clean,0,0,
zero,118,3000,2,200,PASS,242.0,8,0,0,clean,0,0,
zero,118,3000,3,200,PASS,242.2,8,0,0,clean,0,0,
zero,118,3000,4,200,PASS,242.8,8,0,0,clean,0,0,
zero,118,3000,5,200,PASS,242.8,8,0,0,clean,0,0,
zero,118,3000,6,200,PASS,440.3,16,8,1,clean,0,0,3@104
zero,118,bench,1,200,PASS,306.7,0,0,0,clean,0,0,
zero,118,bench,2,200,PASS,306.7,0,0,0,clean,0,0,
zero,118,bench,3,200,PASS,306.7,0,0,0,clean,0,0,
zero,118,bench,4,200,PASS,306.7,0,0,0,clean,0,0,
zero,118,bench,5,200,PASS,306.7,0,0,0,clean,0,0,
zero,118,bench,6,200,PASS,306.7,0,0,0,clean,0,0,
zero,127,0,1,200,PASS,219.0,8,0,0,clean,0,0,
zero,127,0,2,200,PASS,219.0,8,0,0,clean,0,0,
zero,127,0,3,200,PASS,219.0,8,0,0,clean,0,0,
zero,127,0,4,200,PASS,220.8,8,0,0,clean,0,0,
zero,127,0,5,200,PASS,218.2,8,0,0,clean,0,0,
zero,127,0,6,200,PASS,217.3,8,0,0,clean,0,0,
zero,127,3000,1,200,PASS,233.0,8,0,0,clean,0,0,
zero,127,3000,2,200,PASS,233.0,8,0,0,clean,0,0,
zero,127,3000,3,200,PASS,233.2,8,0,0,clean,0,0,
zero,127,3000,4,200,PASS,233.9,8,0,0,clean,0,0,
zero,127,3000,5,200,PASS,233.9,8,0,0,clean,0,0,
zero,127,3000,6,200,PASS,431.4,16,8,1,clean,0,0,3@104
zero,127,bench,1,200,PASS,291.0,0,0,0,clean,0,0,
zero,127,bench,2,200,PASS,291.0,0,0,0,clean,0,0,
zero,127,bench,3,200,PASS,291.0,0,0,0,clean,0,0,
zero,127,bench,4,200,PASS,291.0,0,0,0,clean,0,0,
zero,127,bench,5,200,PASS,290.1,0,0,0,clean,0,0,
zero,127,bench,6,200,PASS,291.0,0,0,0,clean,0,0,
zero,136,0,1,200,PASS,205.7,8,0,0,clean,0,0,
zero,136,0,2,200,PASS,209.2,8,0,0,clean,0,0,
zero,136,0,3,200,PASS,205.7,8,0,0,clean,0,0,
zero,136,0,4,200,PASS,205.4,8,0,0,clean,0,0,
zero,136,0,5,200,PASS,208.7,0,0,0,clean,0,0,
zero,136,0,6,200,PASS,205.7,8,0,0,clean,0,0,
zero,136,3000,1,200,PASS,218.8,8,0,0,clean,0,0,
zero,136,3000,2,200,PASS,418.0,16,8,1,clean,0,0,3@104
zero,136,3000,3,200,PASS,218.8,8,0,0,clean,0,0,
zero,136,3000,4,200,PASS,218.8,8,0,0,clean,0,0,
zero,136,3000,5,200,PASS,219.7,8,0,0,clean,0,0,
zero,136,3000,6,200,PASS,418.9,16,8,1,clean,0,0,2@104
zero,136,bench,1,200,PASS,274.2,0,0,0,clean,0,0,
zero,136,bench,2,200,PASS,274.2,0,0,0,clean,0,0,
zero,136,bench,3,200,PASS,522.9,8,8,1,clean,0,0,9@110
zero,136,bench,4,200,PASS,274.2,0,0,0,clean,0,0,
zero,136,bench,5,200,PASS,274.2,0,0,0,clean,0,0,
zero,136,bench,6,200,PASS,274.2,0,0,0,clean,0,0,
zero,145,0,1,200,PASS,196.1,0,0,0,clean,0,0,
zero,145,0,2,200,PASS,196.1,0,0,0,clean,0,0,
zero,145,0,3,200,PASS,195.3,0,0,0,clean,0,0,
zero,145,0,4,200,PASS,195.5,0,0,0,clean,0,0,
zero,145,0,5,200,PASS,194.6,0,0,0,clean,0,0,
zero,145,0,6,200,PASS,195.5,0,0,0,clean,0,0,
zero,145,3000,1,200,PASS,205.6,8,0,0,clean,0,0,
zero,145,3000,2,200,PASS,206.5,8,0,0,clean,0,0,
zero,145,3000,3,200,PASS,205.6,8,0,0,clean,0,0,
zero,145,3000,4,200,PASS,205.6,8,0,0,clean,0,0,
zero,145,3000,5,200,PASS,205.6,8,0,0,clean,0,0,
zero,145,3000,6,200,PASS,205.6,8,0,0,clean,0,0,
zero,145,bench,1,200,PASS,259.5,0,0,0,clean,0,0,
zero,145,bench,2,200,PASS,260.3,0,0,0,clean,0,0,
zero,145,bench,3,200,PASS,260.3,0,0,0,clean,0,0,
zero,145,bench,4,200,PASS,259.5,0,0,0,clean,0,0,
zero,145,bench,5,200,PASS,260.3,0,0,0,clean,0,0,
zero,145,bench,6,200,PASS,260.3,0,0,0,clean,0,0,
zero,154,0,1,200,PASS,186.5,0,0,0,clean,0,0,
zero,154,0,2,200,PASS,186.5,0,0,0,clean,0,0,
zero,154,0,3,200,PASS,185.6,0,0,0,clean,0,0,
zero,154,0,4,200,PASS,186.5,0,0,0,clean,0,0,
zero,154,0,5,200,PASS,185.6,0,0,0,clean,0,0,
zero,154,0,6,200,PASS,186.5,0,0,0,clean,0,0,
zero,154,3000,1,200,PASS,396.6,8,8,1,clean,0,0,5@104
zero,154,3000,2,200,FAIL,594.4,16,16,2,clean,0,0,3@104 6@104
zero,154,3000,3,200,PASS,197.3,0,0,0,clean,0,0,
zero,154,3000,4,200,PASS,397.4,8,8,1,clean,0,0,8@104
zero,154,3000,5,200,PASS,196.4,0,0,0,clean,0,0,
zero,154,3000,6,200,PASS,395.7,8,8,1,clean,0,0,7@104
zero,154,bench,1,200,PASS,251.2,0,0,0,clean,0,0,
zero,154,bench,2,200,PASS,252.0,0,0,0,clean,0,0,
zero,154,bench,3,200,PASS,252.0,0,0,0,clean,0,0,
zero,154,bench,4,200,PASS,251.2,0,0,0,clean,0,0,
zero,154,bench,5,200,PASS,252.0,0,0,0,clean,0,0,
zero,154,bench,6,200,PASS,252.0,0,0,0,clean,0,0,
zero,163,0,1,200,PASS,172.3,0,0,0,in_progress,0,0,
zero,163,0,2,200,PASS,171.5,0,0,0,in_progress,0,0,
zero,163,0,3,200,PASS,171.5,0,0,0,in_progress,0,0,
zero,163,0,4,200,PASS,171.5,0,0,0,in_progress,0,0,
zero,163,0,5,200,PASS,171.5,0,0,0,in_progress,0,0,
zero,163,0,6,200,PASS,172.3,0,0,0,in_progress,0,0,
zero,163,3000,1,200,PASS,387.5,8,0,0,clean,0,0,
zero,163,3000,2,200,FAIL,585.3,16,8,1,clean,0,0,3@104
zero,163,3000,3,200,PASS,188.2,0,0,0,in_progress,0,0,
zero,163,3000,4,200,PASS,388.4,8,0,0,clean,0,0,
zero,163,3000,5,200,PASS,187.4,0,0,0,in_progress,0,0,
zero,163,3000,6,200,PASS,386.7,8,0,0,clean,0,0,
zero,163,bench,1,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,2,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,3,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,4,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,5,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,163,bench,6,200,PASS,237.8,0,0,0,in_progress,0,0,
zero,172,0,1,200,PASS,163.3,0,0,0,in_progress,0,0,
zero,172,0,2,200,PASS,162.5,0,0,0,in_progress,0,0,
zero,172,0,3,200,PASS,162.5,0,0,0,in_progress,0,0,
zero,172,0,4,200,PASS,162.5,0,0,0,in_progress,0,0,
zero,172,0,5,200,PASS,161.6,0,0,0,in_progress,0,0,
zero,172,0,6,200,PASS,162.5,0,0,0,in_progress,0,0,
zero,172,3000,1,200,PASS,172.4,0,0,0,in_progress,0,0,
zero,172,3000,2,200,PASS,370.0,8,0,0,clean,0,0,
zero,172,3000,3,200,PASS,172.4,0,0,0,in_progress,0,0,
zero,172,3000,4,200,PASS,370.0,8,0,0,clean,0,0,
zero,172,3000,5,200,PASS,370.9,8,0,0,clean,0,0,
zero,172,3000,6,200,PASS,171.6,0,0,0,in_progress,0,0,
zero,172,bench,1,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,2,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,3,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,4,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,5,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,172,bench,6,200,PASS,221.2,0,0,0,in_progress,0,0,
zero,181,0,1,200,PASS,154.4,0,0,0,in_progress,0,0,
zero,181,0,2,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,181,0,3,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,181,0,4,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,181,0,5,200,PASS,152.7,0,0,0,in_progress,0,0,
zero,181,0,6,200,PASS,153.5,0,0,0,in_progress,0,0,
zero,181,3000,1,200,PASS,158.3,0,0,0,in_progress,0,0,
zero,181,3000,2,200,PASS,158.3,0,0,0,in_progress,0,0,
zero,181,3000,3,200,PASS,157.5,0,0,0,in_progress,0,0,
zero,181,3000,4,200,PASS,158.3,0,0,0,in_progress,0,0,
zero,181,3000,5,200,PASS,157.5,0,0,0,in_progress,0,0,
zero,181,3000,6,200,PASS,157.5,0,0,0,in_progress,0,0,
zero,181,bench,1,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,181,bench,2,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,181,bench,3,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,181,bench,4,200,PASS,203.7,0,0,0,in_progress,0,0,
zero,181,bench,5,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,181,bench,6,200,PASS,204.5,0,0,0,in_progress,0,0,
zero,190,0,1,200,PASS,145.3,0,0,0,in_progress,0,0,
zero,190,0,2,200,PASS,144.5,0,0,0,in_progress,0,0,
zero,190,0,3,200,PASS,144.5,0,0,0,in_progress,0,0,
zero,190,0,4,200,PASS,144.5,0,0,0,in_progress,0,0,
zero,190,0,5,200,PASS,143.6,0,0,0,in_progress,0,0,
zero,190,0,6,200,PASS,144.5,0,0,0,in_progress,0,0,
zero,190,3000,1,200,PASS,149.3,0,0,0,in_progress,0,0,
zero,190,3000,2,200,PASS,149.3,0,0,0,in_progress,0,0,
zero,190,3000,3,200,PASS,148.4,0,0,0,in_progress,0,0,
zero,190,3000,4,200,PASS,149.3,0,0,0,in_progress,0,0,
zero,190,3000,5,200,PASS,148.4,0,0,0,in_progress,0,0,
zero,190,3000,6,200,PASS,148.4,0,0,0,in_progress,0,0,
zero,190,bench,1,200,PASS,437.4,0,0,0,clean,0,0,
zero,190,bench,2,200,PASS,437.4,0,0,0,clean,0,0,
zero,190,bench,3,200,FAIL,688.8,8,8,1,clean,0,0,6@105
zero,190,bench,4,200,PASS,437.4,0,0,0,clean,0,0,
zero,190,bench,5,200,FAIL,656.8,1,0,0,clean,0,0,
zero,190,bench,6,200,PASS,436.8,8,0,0,clean,0,0,
zero,199,0,1,200,PASS,316.8,8,0,0,clean,0,0,
zero,199,0,2,200,PASS,318.5,8,0,0,clean,0,0,
zero,199,0,3,200,PASS,318.5,8,0,0,clean,0,0,
zero,199,0,4,200,PASS,134.6,0,0,0,in_progress,0,0,
zero,199,0,5,200,PASS,319.3,8,0,0,clean,0,0,
zero,199,0,6,200,PASS,319.3,8,0,0,clean,0,0,
zero,199,3000,1,200,FAIL,532.2,16,8,1,clean,0,0,0@104
zero,199,3000,2,200,PASS,336.4,8,0,0,clean,0,0,
zero,199,3000,3,200,PASS,335.6,8,0,0,clean,0,0,
zero,199,3000,4,200,PASS,336.4,8,0,0,clean,0,0,
zero,199,3000,5,200,FAIL,535.8,16,8,1,clean,0,0,3@104
zero,199,3000,6,200,PASS,336.4,8,0,0,clean,0,0,
zero,199,bench,1,200,PASS,424.3,0,0,0,clean,0,0,
zero,199,bench,2,200,PASS,423.0,0,0,0,clean,0,0,
zero,199,bench,3,200,FAIL,641.1,0,0,0,clean,0,0,
zero,199,bench,4,200,PASS,424.8,2,0,0,clean,0,0,
zero,199,bench,5,200,PASS,424.3,0,0,0,clean,0,0,
zero,199,bench,6,200,PASS,424.3,0,0,0,clean,0,0,
zero,208,0,1,200,PASS,127.3,0,0,0,in_progress,0,0,
zero,208,0,2,200,PASS,126.4,0,0,0,in_progress,0,0,
zero,208,0,3,200,PASS,126.4,0,0,0,in_progress,0,0,
zero,208,0,4,200,PASS,126.4,0,0,0,in_progress,0,0,
zero,208,0,5,200,PASS,125.6,0,0,0,in_progress,0,0,
zero,208,0,6,200,PASS,126.4,0,0,0,in_progress,0,0,
zero,208,3000,1,200,PASS,131.2,0,0,0,in_progress,0,0,
zero,208,3000,2,200,PASS,131.2,0,0,0,in_progress,0,0,
zero,208,3000,3,200,PASS,130.4,0,0,0,in_progress,0,0,
zero,208,3000,4,200,PASS,131.2,0,0,0,in_progress,0,0,
zero,208,3000,5,200,PASS,130.4,0,0,0,in_progress,0,0,
zero,208,3000,6,200,PASS,130.4,0,0,0,in_progress,0,0,
zero,208,bench,1,200,PASS,408.4,0,0,0,clean,0,0,
zero,208,bench,2,200,PASS,408.4,0,0,0,clean,0,0,
zero,208,bench,3,200,PASS,408.4,0,0,0,clean,0,0,
zero,208,bench,4,200,PASS,408.4,0,0,0,clean,0,0,
zero,208,bench,5,200,PASS,407.6,0,0,0,clean,0,0,
zero,208,bench,6,200,PASS,408.4,0,0,0,clean,0,0,
zero,217,0,1,200,PASS,111.5,0,0,0,in_progress,0,0,
zero,217,0,2,200,PASS,111.5,0,0,0,in_progress,0,0,
zero,217,0,3,200,PASS,109.8,0,0,0,in_progress,0,0,
zero,217,0,4,200,PASS,109.8,0,0,0,in_progress,0,0,
zero,217,0,5,200,PASS,110.6,0,0,0,in_progress,0,0,
zero,217,0,6,200,PASS,110.6,0,0,0,in_progress,0,0,
zero,217,3000,1,200,PASS,115.5,0,0,0,in_progress,0,0,
zero,217,3000,2,200,PASS,115.5,0,0,0,in_progress,0,0,
zero,217,3000,3,200,PASS,115.5,0,0,0,in_progress,0,0,
zero,217,3000,4,200,PASS,115.5,0,0,0,in_progress,0,0,
zero,217,3000,5,200,PASS,115.5,0,0,0,in_progress,0,0,
zero,217,3000,6,200,PASS,115.5,0,0,0,in_progress,0,0,
zero,217,bench,1,200,PASS,391.8,0,0,0,clean,0,0,
zero,217,bench,2,200,PASS,391.8,0,0,0,clean,0,0,
zero,217,bench,3,200,PASS,391.8,0,0,0,clean,0,0,
zero,217,bench,4,200,PASS,391.8,0,0,0,clean,0,0,
zero,217,bench,5,200,PASS,391.8,0,0,0,clean,0,0,
zero,217,bench,6,200,PASS,390.9,0,0,0,clean,0,0,
zero,226,0,1,200,PASS,94.0,0,0,0,in_progress,0,0,
zero,226,0,2,200,PASS,93.2,0,0,0,in_progress,0,0,
zero,226,0,3,200,PASS,94.0,0,0,0,in_progress,0,0,
zero,226,0,4,200,PASS,93.2,0,0,0,in_progress,0,0,
zero,226,0,5,200,PASS,93.2,0,0,0,in_progress,0,0,
zero,226,0,6,200,PASS,94.0,0,0,0,in_progress,0,0,
zero,226,3000,1,200,PASS,98.8,0,0,0,in_progress,0,0,
zero,226,3000,2,200,PASS,98.8,0,0,0,in_progress,0,0,
zero,226,3000,3,200,PASS,98.8,0,0,0,in_progress,0,0,
zero,226,3000,4,200,PASS,98.8,0,0,0,in_progress,0,0,
zero,226,3000,5,200,PASS,98.8,0,0,0,in_progress,0,0,
zero,226,3000,6,200,PASS,98.8,0,0,0,in_progress,0,0,
zero,226,bench,1,200,PASS,373.8,0,0,0,clean,0,0,
zero,226,bench,2,200,PASS,374.7,3,0,0,clean,0,0,
zero,226,bench,3,200,PASS,375.1,0,0,0,clean,0,0,
zero,226,bench,4,200,FAIL,593.2,3,0,0,clean,0,0,
zero,226,bench,5,200,FAIL,592.7,1,0,0,clean,0,0,
zero,226,bench,6,200,PASS,375.1,0,0,0,clean,0,0,
zero,235,0,1,200,PASS,78.1,0,0,0,in_progress,0,0,
zero,235,0,2,200,PASS,479.3,2,0,0,clean,0,0,
zero,235,0,3,200,PASS,77.3,0,0,0,in_progress,0,0,
zero,235,0,4,200,PASS,478.8,0,0,0,clean,0,0,
zero,235,0,5,200,PASS,259.9,8,0,0,clean,0,0,
zero,235,0,6,200,PASS,479.3,2,0,0,clean,0,0,
zero,235,3000,1,200,PASS,82.1,0,0,0,in_progress,0,0,
zero,235,3000,2,200,PASS,82.1,0,0,0,in_progress,0,0,
zero,235,3000,3,200,PASS,82.1,0,0,0,in_progress,0,0,
zero,235,3000,4,200,PASS,82.1,0,0,0,in_progress,0,0,
zero,235,3000,5,200,PASS,82.1,0,0,0,in_progress,0,0,
zero,235,3000,6,200,PASS,81.2,0,0,0,in_progress,0,0,
zero,235,bench,1,200,PASS,106.9,0,0,0,in_progress,0,0,
zero,235,bench,2,200,PASS,357.1,0,0,0,clean,0,0,
zero,235,bench,3,200,PASS,106.9,0,0,0,in_progress,0,0,
zero,235,bench,4,200,PASS,106.9,0,0,0,in_progress,0,0,
zero,235,bench,5,200,PASS,357.1,0,0,0,clean,0,0,
zero,235,bench,6,200,PASS,106.9,0,0,0,in_progress,0,0,
zero,244,0,1,200,PASS,249.2,8,0,0,clean,0,0,
zero,244,0,2,200,PASS,249.0,8,0,0,clean,0,0,
zero,244,0,3,200,PASS,248.2,8,0,0,clean,0,0,
zero,244,0,4,200,PASS,248.2,8,0,0,clean,0,0,
zero,244,0,5,200,PASS,249.9,8,0,0,clean,0,0,
zero,244,0,6,200,PASS,249.0,8,0,0,clean,0,0,
zero,244,3000,1,200,PASS,65.4,0,0,0,in_progress,0,0,
zero,244,3000,2,200,PASS,64.6,0,0,0,in_progress,0,0,
zero,244,3000,3,200,PASS,65.4,0,0,0,in_progress,0,0,
zero,244,3000,4,200,PASS,65.4,0,0,0,in_progress,0,0,
zero,244,3000,5,200,PASS,65.4,0,0,0,in_progress,0,0,
zero,244,3000,6,200,PASS,65.4,0,0,0,in_progress,0,0,
zero,244,bench,1,200,PASS,340.9,0,0,0,clean,0,0,
zero,244,bench,2,200,PASS,340.9,0,0,0,clean,0,0,
zero,244,bench,3,200,PASS,341.7,0,0,0,clean,0,0,
zero,244,bench,4,200,PASS,341.7,0,0,0,clean,0,0,
zero,244,bench,5,200,PASS,341.7,0,0,0,clean,0,0,
zero,244,bench,6,200,PASS,341.7,0,0,0,clean,0,0,
zero,253,0,1,200,PASS,457.7,1,0,0,clean,0,0,
zero,253,0,2,200,PASS,457.3,3,0,0,clean,0,0,
zero,253,0,3,200,PASS,456.6,0,0,0,clean,0,0,
zero,253,0,4,200,PASS,457.5,0,0,0,clean,0,0,
zero,253,0,5,200,PASS,457.7,1,0,0,clean,0,0,
zero,253,0,6,200,PASS,457.7,1,0,0,clean,0,0,
zero,253,3000,1,200,PASS,468.3,0,0,0,clean,0,0,
zero,253,3000,2,200,FAIL,865.6,17,16,2,clean,0,0,1@104 7@104
zero,253,3000,3,200,PASS,470.1,0,0,0,clean,0,0,
zero,253,3000,4,200,PASS,469.3,1,0,0,clean,0,0,
zero,253,3000,5,200,FAIL,668.4,8,8,1,clean,0,0,2@103
zero,253,3000,6,200,FAIL,667.8,9,8,1,clean,0,0,2@104
zero,253,bench,1,200,PASS,325.3,0,0,0,clean,0,0,
zero,253,bench,2,200,PASS,325.3,0,0,0,clean,0,0,
zero,253,bench,3,200,PASS,325.3,0,0,0,clean,0,0,
zero,253,bench,4,200,PASS,325.3,0,0,0,clean,0,0,
zero,253,bench,5,200,PASS,325.3,0,0,0,clean,0,0,
zero,253,bench,6,200,PASS,325.9,0,0,0,clean,0,0,
zero,262,0,1,200,PASS,231.2,8,0,0,clean,0,0,
zero,262,0,2,200,PASS,231.0,8,0,0,clean,0,0,
zero,262,0,3,200,PASS,230.1,8,0,0,clean,0,0,
zero,262,0,4,200,PASS,230.1,8,0,0,clean,0,0,
zero,262,0,5,200,PASS,231.8,8,0,0,clean,0,0,
zero,262,0,6,200,PASS,231.0,8,0,0,clean,0,0,
zero,262,3000,1,200,PASS,241.8,8,0,0,clean,0,0,
zero,262,3000,2,200,FAIL,none,48,40,5,,0,0,1@103 2@104 7@104 9@104
zero,262,3000,3,200,PASS,440.1,16,8,1,clean,0,0,9@104
zero,262,3000,4,200,PASS,242.0,8,0,0,clean,0,0,
zero,262,3000,5,200,PASS,242.0,8,0,0,clean,0,0,
zero,262,3000,6,200,PASS,242.0,8,0,0,clean,0,0,
zero,262,bench,1,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,2,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,3,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,4,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,5,200,PASS,309.2,0,0,0,clean,0,0,
zero,262,bench,6,200,PASS,309.2,0,0,0,clean,0,0,
zero,271,0,1,200,PASS,222.2,8,0,0,clean,0,0,
zero,271,0,2,200,PASS,222.0,8,0,0,clean,0,0,
zero,271,0,3,200,PASS,221.2,8,0,0,clean,0,0,
zero,271,0,4,200,PASS,221.2,8,0,0,clean,0,0,
zero,271,0,5,200,PASS,222.9,8,0,0,clean,0,0,
zero,271,0,6,200,PASS,222.0,8,0,0,clean,0,0,
zero,271,3000,1,200,PASS,232.8,8,0,0,clean,0,0,
zero,271,3000,2,200,FAIL,none,48,40,5,,0,0,1@103 2@104 7@104 9@104
zero,271,3000,3,200,PASS,431.1,16,8,1,clean,0,0,9@104
zero,271,3000,4,200,PASS,233.0,8,0,0,clean,0,0,
zero,271,3000,5,200,PASS,233.0,8,0,0,clean,0,0,
zero,271,3000,6,200,PASS,233.0,8,0,0,clean,0,0,
zero,271,bench,1,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,2,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,3,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,4,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,5,200,PASS,294.3,0,0,0,clean,0,0,
zero,271,bench,6,200,PASS,294.3,0,0,0,clean,0,0,
zero,280,0,1,200,PASS,209.5,8,0,0,clean,0,0,
zero,280,0,2,200,PASS,209.5,8,0,0,clean,0,0,
zero,280,0,3,200,PASS,209.5,8,0,0,clean,0,0,
zero,280,0,4,200,PASS,209.5,8,0,0,clean,0,0,
zero,280,0,5,200,PASS,208.9,8,0,0,clean,0,0,
zero,280,0,6,200,PASS,209.5,8,0,0,clean,0,0,
zero,280,3000,1,200,PASS,219.5,8,0,0,clean,0,0,
zero,280,3000,2,200,PASS,221.4,8,0,0,clean,0,0,
zero,280,3000,3,200,FAIL,618.2,24,16,2,clean,0,0,2@104 7@103
zero,280,3000,4,200,PASS,220.5,8,0,0,clean,0,0,
zero,280,3000,5,200,FAIL,617.3,24,16,2,clean,0,0,2@104 3@104
zero,280,3000,6,200,PASS,221.2,8,0,0,clean,0,0,
zero,280,bench,1,200,PASS,276.2,0,0,0,clean,0,0,
zero,280,bench,2,200,PASS,276.2,0,0,0,clean,0,0,
zero,280,bench,3,200,PASS,276.2,0,0,0,clean,0,0,
zero,280,bench,4,200,PASS,276.2,0,0,0,clean,0,0,
zero,280,bench,5,200,PASS,276.2,0,0,0,clean,0,0,
zero,280,bench,6,200,PASS,277.5,0,0,0,clean,0,0,
zero,289,0,1,200,PASS,196.8,0,0,0,clean,0,0,
zero,289,0,2,200,PASS,196.8,0,0,0,clean,0,0,
zero,289,0,3,200,PASS,196.8,0,0,0,clean,0,0,
zero,289,0,4,200,PASS,198.6,0,0,0,clean,0,0,
zero,289,0,5,200,PASS,196.0,0,0,0,clean,0,0,
zero,289,0,6,200,PASS,197.7,0,0,0,clean,0,0,
zero,289,3000,1,200,PASS,205.4,8,0,0,clean,0,0,
zero,289,3000,2,200,FAIL,1000.5,40,32,4,clean,0,0,0@103 1@104 7@104 8@104 9@103
zero,289,3000,3,200,PASS,404.6,16,8,1,clean,0,0,3@103
zero,289,3000,4,200,PASS,206.2,8,0,0,clean,0,0,
zero,289,3000,5,200,PASS,206.2,8,0,0,clean,0,0,
zero,289,3000,6,200,PASS,404.6,16,8,1,clean,0,0,3@104
zero,289,bench,1,200,PASS,512.1,8,8,1,clean,0,0,6@105
zero,289,bench,2,200,PASS,262.6,0,0,0,clean,0,0,
zero,289,bench,3,200,PASS,261.7,0,0,0,clean,0,0,
zero,289,bench,4,200,PASS,262.6,0,0,0,clean,0,0,
zero,289,bench,5,200,PASS,262.6,0,0,0,clean,0,0,
zero,289,bench,6,200,PASS,262.6,0,0,0,clean,0,0,
