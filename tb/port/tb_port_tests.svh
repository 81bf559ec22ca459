// Port unit tests
  
    string test_list[$] = '{
      "defs_layout",
      "rx_data_sizes", "rx_ctrl_entries",
      "rx_err_fcs", "rx_err_ip_checksum", "rx_err_udp_checksum", "rx_udp_checksum_zero",
      "rx_err_runt", "rx_err_oversize", "rx_err_dst_mac", "rx_err_dst_ip", "rx_err_udp_port",
      "rx_err_subnet", "rx_err_ihl", "rx_err_fragment", "rx_err_protocol", "rx_err_ip_version",
      "rx_err_ethertype", "rx_err_transport", "rx_err_lengths", "rx_err_data_fields",
      "rx_err_ctrl_count", "rx_counters",
      "rx_padded_min", "rx_preamble", "rx_line_rate_fast", "rx_line_rate_slow",
      "rx_fifo_full", "rx_event_fifo_depth", "rx_ack_fifo_depth", "rx_event_latency",
      "tx_data_frames", "tx_line_rate", "tx_ctrl_frames", "tx_ctrl_ahead",
      "tx_ctrl_hold_count", "tx_ctrl_hold_age", "tx_ctrl_hold_other_peer", "tx_ctrl_merge",
      "tx_ctrl_frame_limit", "tx_cq_accept", "tx_cq_burst", "tx_counters",
      "rst_rx_link_loss", "rst_rx_stalled_core", "rst_tx_port", "rst_tx_port_counters",
      "rst_tx_ctrl_entries", "rst_core", "rst_core_counters",
      "link_inband"
    };
  
    task automatic wait_us(real us);
      #(us * 1000.0);
    endtask
  
    // ---------------------------------------------------------------
    // record layouts in the shared include against the specification
  
    function automatic bit [215:0] ones(int hi, int lo);
      return ((216'd1 << (hi - lo + 1)) - 216'd1) << lo;
    endfunction
  
    task automatic t_defs_layout();
      bit [215:0] v;
  
      // event record
      v = 0; v[`HV_EV_KIND]       = '1; if (v != ones(2, 0))     fail("HV_EV_KIND");
      v = 0; v[`HV_EV_PORT]       = '1; if (v != ones(4, 3))     fail("HV_EV_PORT");
      v = 0; v[`HV_EV_PEER]       = '1; if (v != ones(12, 5))    fail("HV_EV_PEER");
      v = 0; v[`HV_EV_FLAGS]      = '1; if (v != ones(20, 13))   fail("HV_EV_FLAGS");
      v = 0; v[`HV_EV_RPC]        = '1; if (v != ones(52, 21))   fail("HV_EV_RPC");
      v = 0; v[`HV_EV_IDX]        = '1; if (v != ones(68, 53))   fail("HV_EV_IDX");
      v = 0; v[`HV_EV_OFFSET]     = '1; if (v != ones(92, 69))   fail("HV_EV_OFFSET");
      v = 0; v[`HV_EV_MSG_BYTES]  = '1; if (v != ones(116, 93))  fail("HV_EV_MSG_BYTES");
      v = 0; v[`HV_EV_MSG_PKTS]   = '1; if (v != ones(132, 117)) fail("HV_EV_MSG_PKTS");
      v = 0; v[`HV_EV_PAYLEN]     = '1; if (v != ones(143, 133)) fail("HV_EV_PAYLEN");
      v = 0; v[`HV_EV_HANDLE]     = '1; if (v != ones(152, 144)) fail("HV_EV_HANDLE");
      v = 0; v[`HV_EV_ACK_BASE]   = '1; if (v != ones(68, 53))   fail("HV_EV_ACK_BASE");
      v = 0; v[`HV_EV_ACK_GRANT]  = '1; if (v != ones(84, 69))   fail("HV_EV_ACK_GRANT");
      v = 0; v[`HV_EV_ACK_BITMAP] = '1; if (v != ones(212, 85))  fail("HV_EV_ACK_BITMAP");
      if (`HV_EV_W != 216 || `HV_KIND_DATA != 3'd1 || `HV_KIND_ACK != 3'd2)
        fail("event width or kinds");
  
      // control-queue entry
      v = 0; v[`HV_CQ_PEER]   = '1; if (v != ones(7, 0))    fail("HV_CQ_PEER");
      v = 0; v[`HV_CQ_FLAGS]  = '1; if (v != ones(15, 8))   fail("HV_CQ_FLAGS");
      v = 0; v[`HV_CQ_RPC]    = '1; if (v != ones(47, 16))  fail("HV_CQ_RPC");
      v = 0; v[`HV_CQ_BASE]   = '1; if (v != ones(63, 48))  fail("HV_CQ_BASE");
      v = 0; v[`HV_CQ_GRANT]  = '1; if (v != ones(79, 64))  fail("HV_CQ_GRANT");
      v = 0; v[`HV_CQ_BITMAP] = '1; if (v != ones(207, 80)) fail("HV_CQ_BITMAP");
      if (`HV_CQ_W != 208)
        fail("control-queue entry width");
  
      // flags
      if (`HV_FLAG_ACK_REQ != 0 || `HV_FLAG_RETX != 1 || `HV_ACKF_BITMAP != 0 ||
          `HV_ACKF_ABORT != 1 || `HV_ACKF_DONE != 2 || `HV_MSS != 11'd1456)
        fail("flag positions or MSS");
      note("event and control-queue layouts compared field by field");
    endtask
  
    // ---------------------------------------------------------------
    // good frames
  
    task automatic t_rx_data_sizes();
      int lens[$] = '{2, 3, 1456};
      int words = 0;
      ev_ready_mode = 2;
      repeat (40) lens.push_back($urandom_range(2, 1456));
      lens.push_back(1456);
      lens.push_back(1456);
      foreach (lens[i]) begin
        void'(send_data(lens[i], 12 + $urandom_range(0, 40)));
        words += (lens[i] + 7) / 8;
      end
      note($sformatf("%0d DATA frames of 64 to 1518 bytes queued, %0d payload words", lens.size(),
                     words));
      rx_settle();
      note($sformatf("%0d events received, checking", received_events.size()));
      check_events();
    endtask
  
    task automatic t_rx_ctrl_entries();
      ev_ready_mode = 0;
      send_ctrl(1, 0);
      send_ctrl(1, 1);
      send_ctrl(8, 0);
      send_ctrl(8, 1);
      send_ctrl(8, 2);
      void'(send_data(20));
      send_ctrl(63, 0);
      send_ctrl(45, 1);
      send_ctrl(40, 2);
      void'(send_data(2));
      send_ctrl(3, 2);
      note("CONTROL frames of 1, 8, 63, 45 and 40 entries queued");
      rx_settle(10000.0);
      note($sformatf("%0d events received, checking", received_events.size()));
      check_events();
    endtask
  
    // ---------------------------------------------------------------
    // frames that must be dropped
  
    function automatic Raw raw(Frame f, string what);
      Raw r = new;
      r.b    = f.build();
      r.what = what;
      return r;
    endfunction
  
    function automatic Frame fresh(int len);
      return data_frame(make_pkt(len));
    endfunction
  
    function automatic Frame fresh_ctrl(int count);
      Entry entries[$];
      bit [7:0] peer = 8'($urandom_range(0, 255));
      repeat (count) entries.push_back(random_entry(peer, 2));
      return ctrl_frame(peer, entries);
    endfunction
  
    // DATA frame with its transport header replaced
    function automatic Frame data_with_header(DataPkt p, bytes_t header);
      Frame f = base_frame(p.peer);
      f.body = header;
      foreach (p.payload[i])
        f.body.push_back(p.payload[i]);
      return f;
    endfunction
  
    // CONTROL frame whose count field and entries are given apart
    function automatic Frame ctrl_with_count(int count, int entries, int trailing = 0);
      Frame f = base_frame(8'($urandom_range(0, 255)));
      f.body = ctrl_header(16'(count));
      repeat (entries) begin
        bytes_t w = random_entry(8'd0, 0).to_wire();
        foreach (w[i])
          f.body.push_back(w[i]);
      end
      repeat (trailing) f.body.push_back(8'($urandom));
      return f;
    endfunction
  
    function automatic raw_list_t bad_frames(string kind);
      raw_list_t list;
      Frame      f;
      DataPkt    p;
      bytes_t    h;
      case (kind)
        "fcs": begin
          f = fresh(100);        f.fcs_bad = 1;       list.push_back(raw(f, "DATA, bad FCS"));
          f = fresh(1456);       f.fcs_bad = 1;       list.push_back(raw(f, "1518 bytes, bad FCS"));
          f = fresh_ctrl(4);     f.fcs_bad = 1;       list.push_back(raw(f, "CONTROL, bad FCS"));
        end
        "ip_checksum": begin
          f = fresh(100);        f.ip_csum_bad = 1;   list.push_back(raw(f, "DATA, bad IPv4 checksum"));
          f = fresh_ctrl(4);     f.ip_csum_bad = 1;   list.push_back(raw(f, "CONTROL, bad IPv4 checksum"));
        end
        "udp_checksum": begin
          f = fresh(100);        f.udp_csum_mode = 1; list.push_back(raw(f, "DATA, bad UDP checksum"));
          f = fresh(1456);       f.udp_csum_mode = 1; list.push_back(raw(f, "1518 bytes, bad UDP checksum"));
          f = fresh_ctrl(4);     f.udp_csum_mode = 1; list.push_back(raw(f, "CONTROL, bad UDP checksum"));
        end
        "runt": begin
          f = fresh(1);          f.pad_min = 0;       list.push_back(raw(f, "63 bytes, good FCS"));
          begin
            Raw r = new;
            bytes_t whole;
            bit [31:0] fcs;
            f = fresh(100);
            whole = f.build();
            for (int i = 0; i < 40; i++)
              r.b.push_back(whole[i]);
            fcs = crc32(r.b);
            r.b.push_back(fcs[7:0]);
            r.b.push_back(fcs[15:8]);
            r.b.push_back(fcs[23:16]);
            r.b.push_back(fcs[31:24]);
            r.what = "44 bytes, good FCS";
            list.push_back(r);
          end
        end
        "oversize": begin
          f = fresh(1456);       f.extra_pad = 1;     list.push_back(raw(f, "1519 bytes"));
          f = fresh(1456);       f.extra_pad = 4;     list.push_back(raw(f, "1522 bytes"));
          f = fresh(1456);       f.extra_pad = 482;   list.push_back(raw(f, "2000 bytes"));
        end
        "dst_mac": begin
          f = fresh(100);        f.dst_mac ^= 48'h1;  list.push_back(raw(f, "other unicast MAC"));
          f = fresh(100);        f.dst_mac = '1;      list.push_back(raw(f, "broadcast MAC"));
          f = fresh(100);        f.dst_mac = 48'h01_00_5E_00_00_01;
                                                      list.push_back(raw(f, "multicast MAC"));
          f = fresh_ctrl(2);     f.dst_mac = '1;      list.push_back(raw(f, "CONTROL to broadcast"));
        end
        "dst_ip": begin
          f = fresh(100);        f.ip_dst ^= 32'h1;   list.push_back(raw(f, "other address"));
          f = fresh(100);        f.ip_dst = {SUBNET[31:8], 8'hFF};
                                                      list.push_back(raw(f, "subnet broadcast"));
        end
        "udp_port": begin
          f = fresh(100);        f.udp_dst ^= 16'h0001; list.push_back(raw(f, "port + 1"));
          f = fresh_ctrl(2);     f.udp_dst = 16'd0;     list.push_back(raw(f, "CONTROL to port 0"));
        end
        "subnet": begin
          f = fresh(100);        f.ip_src[8] ^= 1'b1;   list.push_back(raw(f, "third octet differs"));
          f = fresh(100);        f.ip_src[31] ^= 1'b1;  list.push_back(raw(f, "first octet differs"));
        end
        "ihl": begin
          f = fresh(100);        f.ip_ihl = 4'd6;     list.push_back(raw(f, "IHL 6 with an option word"));
          f = fresh(100);        f.ip_ihl = 4'd15;    list.push_back(raw(f, "IHL 15"));
        end
        "fragment": begin
          f = fresh(100);        f.ip_flags = 3'b001; list.push_back(raw(f, "MF set"));
          f = fresh(100);        f.ip_frag = 13'd185; list.push_back(raw(f, "offset 1480"));
          f = fresh(100);        f.ip_flags = 3'b000; f.ip_frag = 13'd1;
                                                      list.push_back(raw(f, "offset 8, DF clear"));
        end
        "protocol": begin
          f = fresh(100);        f.ip_proto = 8'd6;   list.push_back(raw(f, "TCP"));
          f = fresh(100);        f.ip_proto = 8'd1;   list.push_back(raw(f, "ICMP"));
        end
        "ip_version": begin
          f = fresh(100);        f.ip_version = 4'd6; list.push_back(raw(f, "version 6"));
        end
        "ethertype": begin
          f = fresh(100);        f.ethertype = 16'h86DD; list.push_back(raw(f, "IPv6 ethertype"));
          f = fresh(100);        f.ethertype = 16'h8100; list.push_back(raw(f, "VLAN ethertype"));
        end
        "transport": begin
          p = make_pkt(100);     h = p.header();      h[0] = 8'h12;
          list.push_back(raw(data_with_header(p, h), "version 2"));
          p = make_pkt(100);     h = p.header();      h[0] = 8'h10;
          list.push_back(raw(data_with_header(p, h), "version 0"));
          p = make_pkt(100);     h = p.header();      h[0] = 8'h31;
          list.push_back(raw(data_with_header(p, h), "type 3"));
          p = make_pkt(100);     h = p.header();      h[0] = 8'h01;
          list.push_back(raw(data_with_header(p, h), "type 0"));
        end
        "lengths": begin
          f = fresh(100);        f.udp_len_delta = 2;   list.push_back(raw(f, "UDP length 2 long"));
          f = fresh(100);        f.ip_total_delta = 10; f.udp_len_delta = 10;
                                                        list.push_back(raw(f, "lengths beyond the frame"));
          begin
            DataPkt q = make_pkt(4);
            bytes_t head = q.header();
            f = base_frame(q.peer);
            for (int i = 0; i < 10; i++)
              f.body.push_back(head[i]);
            list.push_back(raw(f, "UDP length 18, no room for the transport header"));
          end
        end
        "data_fields": begin
          p = make_pkt(100);
          h = data_header(p.flags, p.idx, p.rpc, p.offset() + 24'd1456, p.msg_bytes, p.msg_pkts);
          list.push_back(raw(data_with_header(p, h), "offset one packet off"));
          p = make_pkt(100);
          h = data_header(p.flags, p.idx, p.rpc, p.offset() + 24'd8, p.msg_bytes, p.msg_pkts);
          list.push_back(raw(data_with_header(p, h), "offset 8 bytes off"));
          p = make_pkt(100);
          h = data_header(p.flags, p.idx, p.rpc, p.offset(), p.msg_bytes, p.msg_pkts + 16'd1);
          list.push_back(raw(data_with_header(p, h), "packet count one high"));
          p = make_pkt(100);
          h = data_header(p.flags, p.idx, p.rpc, p.offset(), p.msg_bytes + 24'd1456,
                          p.msg_pkts + 16'd1);
          list.push_back(raw(data_with_header(p, h), "100 bytes in a packet that is not the last"));
          p = make_pkt(100);
          h = data_header(p.flags, p.idx, p.rpc, p.offset(), p.msg_bytes - 24'd1, p.msg_pkts);
          list.push_back(raw(data_with_header(p, h), "payload one byte beyond the message"));
          p = make_pkt(100);
          h = data_header(p.flags, p.idx, p.rpc, p.offset(), p.msg_bytes + 24'd1, p.msg_pkts);
          list.push_back(raw(data_with_header(p, h), "payload one byte short of the message end"));
        end
        "ctrl_count": begin
          f = ctrl_with_count(0, 1);     list.push_back(raw(f, "count 0"));
          f = ctrl_with_count(64, 64);   list.push_back(raw(f, "count 64"));
          f = ctrl_with_count(3, 2);     list.push_back(raw(f, "count 3, two entries"));
          f = ctrl_with_count(2, 3);     list.push_back(raw(f, "count 2, three entries"));
          f = ctrl_with_count(2, 2, 5);  list.push_back(raw(f, "five bytes after the entries"));
          begin
            Entry e = random_entry(8'd7, 1);
            bytes_t w = e.to_wire();
            f = base_frame(8'd7);
            f.body = ctrl_header(16'd1);
            for (int i = 0; i < 24; i++)
              f.body.push_back(w[i]);
            list.push_back(raw(f, "bitmap cut short"));
          end
        end
        default: ;
      endcase
      return list;
    endfunction
  
    // each bad frame sits between two good ones, whose handles must chain
    task automatic rx_bad_cases(string kind);
      raw_list_t list = bad_frames(kind);
      ev_ready_mode = 0;
      foreach (list[i]) begin
        void'(send_data($urandom_range(2, 300)));
        void'(rx_send(list[i].b));
        note($sformatf("queued %s", list[i].what));
      end
      void'(send_data($urandom_range(2, 300)));
      rx_settle();
      check_events();
    endtask
  
    task automatic t_rx_udp_checksum_zero();
      DataPkt p;
      Frame   f;
      Entry   entries[$];
      ev_ready_mode = 0;
      p = make_pkt(100);
      f = data_frame(p);
      f.udp_csum_mode = 2;
      void'(rx_send(f.build()));
      expect_data(p);
      p = make_pkt(2);
      f = data_frame(p);
      f.udp_csum_mode = 2;
      void'(rx_send(f.build()));
      expect_data(p);
      repeat (3) entries.push_back(random_entry(8'd44, 2));
      f = ctrl_frame(8'd44, entries);
      f.udp_csum_mode = 2;
      void'(rx_send(f.build()));
      expect_acks(8'd44, entries);
      note("DATA and CONTROL frames with UDP checksum 0x0000 sent");
      rx_settle();
      check_events();
    endtask
  
    // one frame of each class against the port counters
    task automatic t_rx_counters();
      string     kinds[$] = '{"fcs", "runt", "oversize", "ip_checksum", "udp_checksum", "dst_mac",
                              "dst_ip", "udp_port", "subnet", "ihl", "fragment", "protocol",
                              "ip_version", "transport", "lengths", "data_fields", "ctrl_count"};
      int        target[$] = '{RX_BAD_FCS, RX_BAD_FCS, RX_BAD_FCS, RX_BAD_CHECKSUM,
                               RX_BAD_CHECKSUM, RX_FILTERED, RX_FILTERED, RX_FILTERED,
                               RX_FILTERED, RX_FILTERED, RX_FILTERED, RX_FILTERED, RX_FILTERED,
                               RX_FILTERED, RX_MALFORMED, RX_MALFORMED, RX_MALFORMED};
      counts_t   old_counts;
      counts_t   new_counts;
      int        want [16];
      raw_list_t list;
      ev_ready_mode = 0;
  
      // good DATA and CONTROL frames
      read_counters(old_counts);
      void'(send_data(300));
      send_ctrl(3, 2);
      rx_settle();
      read_counters(new_counts);
      foreach (want[a]) want[a] = (a < 8) ? 0 : -1;
      want[RX_FRAMES] = 2;
      want[RX_DATA] = 1;
      want[RX_ACK_ENTRIES] = 3;
      check_deltas("good DATA and CONTROL frame", old_counts, new_counts, want);
      check_events();
  
      // every refused class
      foreach (kinds[k]) begin
        list = bad_frames(kinds[k]);
        read_counters(old_counts);
        void'(rx_send(list[0].b));
        rx_settle();
        read_counters(new_counts);
        foreach (want[a]) want[a] = (a < 8) ? 0 : -1;
        want[target[k]] = 1;
        check_deltas(list[0].what, old_counts, new_counts, want);
      end
      check_events();
  
      // a good frame that does not fit
      release_on = 0;
      read_counters(old_counts);
      void'(send_data(1456));
      void'(send_data(1456));
      void'(rx_send(fresh(1456).build()));
      rx_settle();
      read_counters(new_counts);
      foreach (want[a]) want[a] = (a < 8) ? 0 : -1;
      want[RX_FRAMES] = -1;
      want[RX_DATA] = 2;
      want[RX_FIFO_FULL] = 1;
      check_deltas("third 1518-byte frame into a full FIFO", old_counts, new_counts, want);
      check_events();
      note($sformatf("%0d frame classes checked against the counters", kinds.size() + 2));
    endtask
  
    // the UDP length, not the frame end, bounds the checksum
    task automatic t_rx_padded_min();
      DataPkt p;
      Frame   f;
      Entry   entries[$];
      ev_ready_mode = 0;
  
      p = make_pkt(1);
      f = data_frame(p);
      f.pad_value = 8'hA5;
      void'(rx_send(f.build()));
      expect_data(p);
      note("63-byte frame padded to 64 with 0xA5, good UDP checksum");
  
      p = make_pkt(1);
      f = data_frame(p);
      f.udp_csum_mode = 1;
      f.pad_value = 8'hA5;
      void'(rx_send(f.build()));
      note("the same with a bad UDP checksum");
  
      // The checksum below is wrong, but becomes right if the pad byte is
      // summed, so a receiver that sums to the frame end accepts it.
      p = make_pkt(1);
      f = data_frame(p);
      f.pad_value = 8'h5A;
      f.udp_csum_extra = 16'h005A;
      void'(rx_send(f.build()));
      note("bad UDP checksum that the pad byte would repair");
  
      p = make_pkt(1);
      f = data_frame(p);
      f.pad_value = 8'hFF;
      f.extra_pad = 16;
      void'(rx_send(f.build()));
      expect_data(p);
      note("1-byte payload padded to 80 bytes with 0xFF");
  
      p = make_pkt(2);
      f = data_frame(p);
      f.pad_value = 8'h33;
      f.extra_pad = 20;
      void'(rx_send(f.build()));
      expect_data(p);
  
      repeat (2) entries.push_back(random_entry(8'd9, 2));
      f = ctrl_frame(8'd9, entries);
      f.pad_value = 8'h81;
      f.extra_pad = 17;
      void'(rx_send(f.build()));
      expect_acks(8'd9, entries);
      note("CONTROL frame with 17 bytes of padding after its entries");
  
      rx_settle();
      check_events();
    endtask
  
    // preamble and receive-error cases around good frames
    task automatic t_rx_preamble();
      DataPkt p;
      RxItem  item;
      ev_ready_mode = 0;
      void'(send_data(100));

      // a three-byte preamble is still a frame
      p = make_pkt(120);
      item = new;
      item.raw = 1;
      item.data = '{8'h55, 8'h55, 8'h55, 8'hD5};
      begin
        bytes_t f = data_frame(p).build();
        foreach (f[i])
          item.data.push_back(f[i]);
      end
      rx_items.push_back(item);
      expect_data(p);
      note("frame with a three-byte preamble");

      // carrier without a start of frame
      item = new;
      item.raw = 1;
      item.data = '{8'h55, 8'h55, 8'h55, 8'h55};
      rx_items.push_back(item);
      void'(send_data(50));
      note("four preamble bytes and no SFD");

      // a damaged preamble may lose the frame, never corrupt it
      p = make_pkt(80);
      item = new;
      item.raw = 1;
      item.data = '{8'h55, 8'h55, 8'h5D, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
      begin
        bytes_t f = data_frame(p).build();
        foreach (f[i])
          item.data.push_back(f[i]);
      end
      rx_items.push_back(item);
      expect_data(p, 1);
      note("frame behind a damaged preamble byte");

      // RX_ER in the middle of a good frame drops it
      item = new;
      item.data = fresh(200).build();
      item.error_at = 100;
      rx_items.push_back(item);
      void'(send_data(60));
      note("frame with RX_ER on byte 92");

      rx_settle();
      check_events();
    endtask

    // back-to-back frames at the minimum gap
    task automatic t_rx_line_rate();
      ev_ready_mode = 0;
      repeat (200) void'(send_data(2));
      repeat (30) void'(send_data($urandom_range(2, 1456)));
      repeat (10) begin
        send_ctrl(63, 0);
        void'(send_data(2));
      end
      repeat (100) void'(send_data(2));
      note("540 frames queued at a 12-byte gap");
      rx_settle(10000.0);
      note($sformatf("%0d events received, checking", received_events.size()));
      check_events();
    endtask
  
    task automatic t_rx_fifo_full();
      ev_ready_mode = 0;
      release_on = 0;
      void'(send_data(1456));
      void'(send_data(1456));
      void'(rx_send(fresh(1456).build()));
      void'(send_data(2));
      void'(rx_send(fresh(1177).build()));
      void'(send_data(1176));
      void'(rx_send(fresh(2).build()));
      note("364 + 1 + 147 words kept, frames of 182, 148 and 1 words refused");
      rx_settle();
      check_events();
  
      release_held();
      release_on = 1;
      note("space released");
      repeat (6) void'(send_data(1456));
      repeat (10) void'(send_data($urandom_range(2, 1456)));
      rx_settle();
      check_events();
    endtask
  
    task automatic t_rx_event_fifo_depth();
      int count = 0;
      ev_ready_mode = 1;
      repeat (110) void'(send_data(2));
      rx_wait_sent();
      wait_us(5);
      ev_ready_mode = 0;
      rx_settle();
      foreach (received_events[i])
        count += (received_events[i].ev[2:0] == 3'd1);
      note($sformatf("%0d of 110 DATA events held while the core stalled", count));
      if (count < 63)
        fail($sformatf("only %0d DATA events held, the event FIFO holds 63", count));
      check_events(1);
      repeat (5) void'(send_data($urandom_range(2, 600)));
      rx_settle();
      check_events();
    endtask
  
    // A full FIFO drops the frames behind it whole. Each CONTROL frame's
    // entries must come all or not at all.
    task automatic t_rx_ack_fifo_depth();
      Entry   entries[$];
      DataPkt p;
      int     count = 0;
      bit [7:0] peer = 8'd77;
      ev_ready_mode = 1;
      send_ctrl(63, 0);
      p = make_pkt(2);
      void'(rx_send(data_frame(p).build()));
      expect_data(p, 1);
      repeat (22) entries.push_back(random_entry(peer, 0));
      void'(rx_send(ctrl_frame(peer, entries).build()));
      expect_acks(peer, entries, 1);
      rx_wait_sent();
      wait_us(5);
      note("63 + 22 entries and one DATA frame received while the core stalled");
      ev_ready_mode = 0;
      rx_settle(10000.0);
      foreach (received_events[i])
        count += received_events[i].ev[12:5] == peer;
      note($sformatf("%0d of the 22 entries behind the full FIFO delivered", count));
      if (count != 0 && count != 22)
        fail($sformatf("%0d of 22 entries of one frame delivered", count));
      check_events();
      repeat (3) void'(send_data($urandom_range(2, 600)));
      send_ctrl(5, 2);
      rx_settle();
      check_events();
    endtask

    // frame end at the pins to the event offered at the port
    task automatic t_rx_event_latency();
      int      lens[$] = '{2, 300, 1456};
      realtime limit = 9 * 8.0 + 9 * 2.0 * CORE_HALF;
      ev_ready_mode = 0;
      foreach (lens[i]) begin
        DataPkt  p = make_pkt(lens[i]);
        Frame    f = data_frame(p);
        RxItem   item = rx_send(f.build());
        realtime latency;
        expect_data(p);
        rx_settle();
        if (received_events.size() == 0) begin
          fail("no event");
          return;
        end
        latency = received_events[0].t_valid - item.t_end;
        note($sformatf("%0d-byte frame: event after %0.1f ns", lens[i] + 62, latency));
        if (latency > limit)
          fail($sformatf("DATA event %0.1f ns after the last byte, budget %0.1f ns", latency, limit));
        check_events();
      end
      begin
        Entry    entries[$];
        RxItem   item;
        realtime latency;
        entries.push_back(random_entry(8'd3, 0));
        item = rx_send(ctrl_frame(8'd3, entries).build());
        expect_acks(8'd3, entries);
        rx_settle();
        if (received_events.size() == 0) begin
          fail("no event");
          return;
        end
        latency = received_events[0].t_valid - item.t_end;
        note($sformatf("1-entry CONTROL frame: event after %0.1f ns", latency));
        if (latency > limit)
          fail($sformatf("ACK event %0.1f ns after the last byte, budget %0.1f ns", latency, limit));
        check_events();
      end
    endtask
  
    // ---------------------------------------------------------------
    // transmit
  
    task automatic t_tx_data();
      int lens[$] = '{1, 2, 3, 7, 8, 9, 15, 16, 17, 100, 1455, 1456};
      int sent_before = departures;
      repeat (20) lens.push_back($urandom_range(1, 1456));
      foreach (lens[i])
        dtx_queue.push_back(make_tx(lens[i]));
      note($sformatf("%0d data frames offered", lens.size()));
      tx_settle();
      note($sformatf("%0d data frames decoded", count_kind(1)));
      if (count_kind(1) != lens.size())
        fail($sformatf("%0d data frames on the wire for %0d offered", count_kind(1), lens.size()));
      note($sformatf("%0d departures reported, data ring room %0d words", departures - sent_before, dtx_room));
      if (departures - sent_before != lens.size())
        fail($sformatf("%0d departures reported for %0d frames sent", departures - sent_before, lens.size()));
      if (dtx_room != 10'd376 || dtx_down)
        fail($sformatf("idle data ring reports %0d free words, down %0d", dtx_room, dtx_down));
      tx_check_all_sent();
    endtask
  
    task automatic t_tx_line_rate();
      int lens[2] = '{2, 1456};
      foreach (lens[n]) begin
        int      first = tx_log.size();
        realtime span;
        realtime ideal = 0.0;
        int      frames = (lens[n] == 2) ? 100 : 30;
        repeat (frames) dtx_queue.push_back(make_tx(lens[n]));
        tx_settle();
        for (int i = first; i < tx_log.size(); i++)
          ideal += (tx_log[i].raw.size() + ((i > first) ? 12 : 0)) * 8.0;
        span = tx_log[tx_log.size() - 1].t_end - tx_log[first].t_start;
        note($sformatf("%0d frames of %0d bytes: %0.2f%% of line rate", frames, lens[n] + 62,
                       100.0 * ideal / span));
        if (ideal / span < 0.98)
          fail($sformatf("%0d-byte frames sent at %0.2f%% of line rate", lens[n] + 62,
                         100.0 * ideal / span));
      end
      tx_check_all_sent();
    endtask
  
    task automatic t_tx_ctrl_frames();
      CqRec recs[$];
      CqRec rec;
      int   peers[4] = '{5, 6, 0, 255};
      foreach (peers[i]) begin
        cq_put(random_entry(8'(peers[i]), i % 2), rec);
        recs.push_back(rec);
        wait_us(5);
      end
      note("single entries for peers 5, 6, 0 and 255 sent 5 us apart");
      repeat (4) begin
        cq_put(random_entry(8'd7, 2), rec);
        repeat (15) @(posedge core_clk);
      end
      repeat (6) begin
        cq_put(random_entry(8'($urandom_range(100, 103)), 2), rec);
        repeat (15) @(posedge core_clk);
      end
      note("ten entries for five peers sent 16 cycles apart");
      tx_settle();
      tx_check_all_sent();
      foreach (recs[i])
        if (recs[i].t_sent - recs[i].t_accept > 2000.0)
          fail($sformatf("entry for peer %0d left %0.2f us after it was queued with no data waiting",
                         recs[i].e.peer, (recs[i].t_sent - recs[i].t_accept) / 1000.0));
      note($sformatf("%0d control frames decoded", count_kind(2)));
    endtask
  
    task automatic t_tx_ctrl_ahead();
      CqRec recs[$];
      CqRec rec;
      next_ctrl_hold = 6'd1;
      flow_len = 1456;
      flow_on = 1;
      wait_us(30);
      repeat (6) begin
        wait_us($urandom_range(5, 15));
        cq_put(random_entry(8'($urandom_range(0, 255)), 2), rec);
        recs.push_back(rec);
      end
      wait_us(20);
      flow_on = 0;
      tx_settle();
      tx_check_all_sent();
      foreach (recs[i]) begin
        int passed = 0;
        foreach (tx_log[j])
          if (tx_log[j].kind == 1 && tx_log[j].t_start > recs[i].t_accept + 3000.0 &&
              tx_log[j].t_start < recs[i].t_sent)
            passed++;
        note($sformatf("entry %0d queued at %0.2f us, sent at %0.2f us", i,
                       recs[i].t_accept / 1000.0, recs[i].t_sent / 1000.0));
        if (passed != 0)
          fail($sformatf("%0d data frames went ahead of a ready control frame", passed));
      end
    endtask
  
    // the frame of a queued entry and its entry count
    function automatic int frame_size(CqRec rec);
      if (rec.frame < 0)
        return 0;
      return tx_log[rec.frame].entries.size();
    endfunction
  
    function automatic void expect_frame(CqRec recs[$], int first, int last, string what);
      for (int i = first; i <= last; i++)
        if (recs[i].frame != recs[first].frame || recs[i].frame < 0) begin
          fail($sformatf("%s: entry %0d not in the frame of entry %0d", what, i, first));
          return;
        end
      if (frame_size(recs[first]) != last - first + 1)
        fail($sformatf("%s: frame holds %0d entries, want %0d", what, frame_size(recs[first]),
                       last - first + 1));
    endfunction
  
    task automatic t_tx_ctrl_hold_count();
      CqRec    one[$];
      CqRec    two[$];
      CqRec    three[$];
      CqRec    rec;
      realtime slack = 2000.0 + 2800.0 + 1000.0;
      flow_len = 256;
      flow_on = 1;
      wait_us(20);
  
      // defaults: 16 entries or 8 us
      repeat (16) begin
        cq_put(random_entry(8'd9, 2), rec);
        one.push_back(rec);
        #300;
      end
      note("16 entries for peer 9 queued 300 ns apart while data waits");
      wait_us(20);
  
      next_ctrl_hold = 6'd4;
      wait_us(2);
      repeat (4) begin
        cq_put(random_entry(8'd10, 2), rec);
        two.push_back(rec);
        wait_us(1);
      end
      note("CTRL_HOLD 4: four entries for peer 10 queued 1 us apart");
      wait_us(20);
  
      flow_on = 0;
      tx_settle();
      repeat (3) begin
        cq_put(random_entry(8'd11, 2), rec);
        three.push_back(rec);
        #200;
      end
      note("no data waiting: three entries for peer 11");
      tx_settle();
      tx_check_all_sent();
  
      expect_frame(one, 0, 15, "16-entry hold");
      if (one[0].t_sent < one[15].t_accept || one[0].t_sent > one[15].t_accept + slack)
        fail($sformatf("16-entry frame sent %0.2f us after its 16th entry",
                       (one[0].t_sent - one[15].t_accept) / 1000.0));
      expect_frame(two, 0, 3, "4-entry hold");
      if (two[0].t_sent < two[3].t_accept || two[0].t_sent > two[3].t_accept + slack)
        fail($sformatf("4-entry frame sent %0.2f us after its 4th entry",
                       (two[0].t_sent - two[3].t_accept) / 1000.0));
      foreach (three[i])
        if (three[i].t_sent - three[i].t_accept > 2000.0)
          fail($sformatf("entry %0d for peer 11 waited %0.2f us with no data waiting", i,
                         (three[i].t_sent - three[i].t_accept) / 1000.0));
    endtask
  
    task automatic t_tx_ctrl_hold_age();
      CqRec    a[$];
      CqRec    b[$];
      CqRec    rec;
      realtime slack = 1000.0 + 2000.0 + 2800.0 + 1000.0;
      flow_len = 256;
      flow_on = 1;
      wait_us(20);
  
      cq_put(random_entry(8'd12, 2), rec);
      a.push_back(rec);
      wait_us(3);
      cq_put(random_entry(8'd12, 2), rec);
      a.push_back(rec);
      note("two entries for peer 12, 3 us apart, default age 8 us");
      wait_us(30);
  
      next_ctrl_age = 8'd20;
      wait_us(2);
      cq_put(random_entry(8'd13, 2), rec);
      b.push_back(rec);
      note("one entry for peer 13 with an age limit of 20 us");
      wait_us(40);
      flow_on = 0;
      tx_settle();
      tx_check_all_sent();
  
      expect_frame(a, 0, 1, "8 us hold");
      note($sformatf("peer 12 frame left %0.2f us after its head entry",
                     (a[0].t_sent - a[0].t_accept) / 1000.0));
      if (a[0].t_sent < a[0].t_accept + 7000.0 || a[0].t_sent > a[0].t_accept + 8000.0 + slack)
        fail($sformatf("8 us hold: frame left %0.2f us after its head entry",
                       (a[0].t_sent - a[0].t_accept) / 1000.0));
      note($sformatf("peer 13 frame left %0.2f us after its entry",
                     (b[0].t_sent - b[0].t_accept) / 1000.0));
      if (b[0].t_sent < b[0].t_accept + 19000.0 || b[0].t_sent > b[0].t_accept + 20000.0 + slack)
        fail($sformatf("20 us hold: frame left %0.2f us after its entry",
                       (b[0].t_sent - b[0].t_accept) / 1000.0));
    endtask
  
    task automatic t_tx_ctrl_hold_other_peer();
      CqRec a[$];
      CqRec b[$];
      CqRec rec;
      flow_len = 256;
      flow_on = 1;
      wait_us(20);
      cq_put(random_entry(8'd20, 2), rec); a.push_back(rec); wait_us(2);
      cq_put(random_entry(8'd21, 2), rec); b.push_back(rec); wait_us(1);
      cq_put(random_entry(8'd20, 2), rec); a.push_back(rec); wait_us(1);
      cq_put(random_entry(8'd21, 2), rec); b.push_back(rec);
      note("entries for peers 20 and 21 interleaved while data waits");
      wait_us(30);
      flow_on = 0;
      tx_settle();
      tx_check_all_sent();
      expect_frame(a, 0, 1, "peer 20");
      expect_frame(b, 0, 1, "peer 21");
      note($sformatf("peer 20 frame after %0.2f us, peer 21 frame after %0.2f us",
                     (a[0].t_sent - a[0].t_accept) / 1000.0, (b[0].t_sent - b[0].t_accept) / 1000.0));
      if (a[0].t_sent < a[0].t_accept + 7000.0)
        fail($sformatf("an entry for another peer released the held frame %0.2f us after its head",
                       (a[0].t_sent - a[0].t_accept) / 1000.0));
      if (b[0].t_sent < b[0].t_accept + 7000.0)
        fail($sformatf("second peer's frame left %0.2f us after its head",
                       (b[0].t_sent - b[0].t_accept) / 1000.0));
    endtask
  
    task automatic t_tx_ctrl_merge();
      CqRec    recs[$];
      CqRec    rec;
      int      peers[7] = '{30, 31, 30, 32, 30, 31, 30};
      next_ctrl_age = 8'd10;
      flow_len = 256;
      flow_on = 1;
      wait_us(20);
      foreach (peers[i]) begin
        cq_put(random_entry(8'(peers[i]), 2), rec);
        recs.push_back(rec);
        #500;
      end
      note("A1 B1 A2 C1 A3 B2 A4 queued 500 ns apart, held by a 10 us age");
      wait_us(40);
      flow_on = 0;
      tx_settle();
      tx_check_all_sent();
      if (recs[0].frame < 0 || recs[1].frame < 0 || recs[3].frame < 0)
        return;
      if (frame_size(recs[0]) != 4 || recs[2].frame != recs[0].frame ||
          recs[4].frame != recs[0].frame || recs[6].frame != recs[0].frame)
        fail($sformatf("peer 30 frame holds %0d entries, want A1 to A4", frame_size(recs[0])));
      if (frame_size(recs[1]) != 2 || recs[5].frame != recs[1].frame)
        fail($sformatf("peer 31 frame holds %0d entries, want B1 and B2", frame_size(recs[1])));
      if (!(recs[0].frame < recs[1].frame && recs[1].frame < recs[3].frame))
        fail("frames not in the order of their head entries");
      if (recs[0].t_sent < recs[0].t_accept + 9000.0)
        fail($sformatf("merged frame left %0.2f us after its head entry",
                       (recs[0].t_sent - recs[0].t_accept) / 1000.0));
    endtask
  
    task automatic t_tx_ctrl_frame_limit();
      CqRec recs[$];
      CqRec rec;
      next_ctrl_hold = 6'd63;
      next_ctrl_age = 8'd255;
      flow_len = 256;
      flow_on = 1;
      wait_us(20);
      for (int i = 0; i < 70; i++) begin
        cq_put(random_entry(8'd40, 0), rec);
        if (rec.refused) begin
          fail($sformatf("entry %0d of peer 40 refused", i));
          return;
        end
        recs.push_back(rec);
        repeat (30) @(posedge core_clk);
      end
      note("70 entries for peer 40 queued, CTRL_HOLD 63");
      wait_us(10);
      flow_on = 0;
      tx_settle();
      tx_check_all_sent();
      expect_frame(recs, 0, 59, "960-byte limit (60 plain entries)");
      expect_frame(recs, 60, 69, "remaining 10 entries");
      if (recs[0].t_sent < recs[62].t_accept)
        fail("held frame left before its peer had 63 entries");
  
      recs.delete();
      flow_on = 1;
      wait_us(10);
      for (int i = 0; i < 50; i++) begin
        cq_put(random_entry(8'd41, 1), rec);
        if (rec.refused) begin
          fail($sformatf("entry %0d of peer 41 refused", i));
          return;
        end
        recs.push_back(rec);
        repeat (30) @(posedge core_clk);
      end
      note("50 entries with bitmaps for peer 41 queued");
      wait_us(5);
      flow_on = 0;
      tx_settle();
      tx_check_all_sent();
      expect_frame(recs, 0, 29, "960-byte limit (30 entries with bitmaps)");
      expect_frame(recs, 30, 49, "remaining 20 entries");
    endtask
  
    task automatic t_tx_cq_accept();
      CqRec rec;
      next_ctrl_hold = 6'd63;
      next_ctrl_age = 8'd255;
      flow_len = 256;
      flow_on = 1;
      wait_us(20);
      for (int i = 0; i < 100; i++) begin
        cq_put(random_entry(8'd50, 2), rec);
        if (rec.refused)
          fail($sformatf("entry %0d of peer 50 refused with %0d entries waiting", i,
                         cq_pending.size()));
        repeat (15) @(posedge core_clk);
      end
      note($sformatf("100 entries for one peer, one every 16 cycles, %0d refused", cq_refused));
      flow_on = 0;
      tx_settle();
      tx_check_all_sent();
  
      flow_on = 1;
      wait_us(10);
      for (int i = 0; i < 120; i++) begin
        cq_put(random_entry(8'(51 + i % 8), 2), rec);
        if (rec.refused)
          fail($sformatf("entry %0d of eight peers refused with %0d entries waiting", i,
                         cq_pending.size()));
        repeat (15) @(posedge core_clk);
      end
      note($sformatf("120 entries for eight peers, %0d refused in all", cq_refused));
      flow_on = 0;
      tx_settle();
      tx_check_all_sent();
    endtask
  
    // the engine may push an entry every cycle
    task automatic t_tx_cq_burst();
      Entry entries[$];
      repeat (40) entries.push_back(random_entry(8'($urandom_range(80, 82)), 2));
      cq_burst(entries);
      note($sformatf("40 entries for three peers pushed on consecutive cycles, %0d refused",
                     cq_refused));
      if (cq_refused != 0)
        fail("entries refused with the queue nearly empty");
      wait_us(3);
      entries.delete();
      repeat (30) entries.push_back(random_entry(8'($urandom_range(83, 90)), 2));
      cq_burst(entries);
      tx_settle();
      tx_check_all_sent();
      note($sformatf("%0d control frames carried %0d entries", count_kind(2), cq_all.size() - cq_refused));
    endtask

    task automatic t_tx_counters();
      counts_t old_counts;
      counts_t new_counts;
      int      want [16];
      int      first;
      int      entries = 0;
      int      retx = 0;
      CqRec    rec;
      read_counters(old_counts);
      first = tx_log.size();
      for (int i = 0; i < 10; i++) begin
        TxReq r = make_tx($urandom_range(1, 600));
        r.flags = (i % 3 == 0) ? 8'h02 : 8'h01;
        dtx_queue.push_back(r);
      end
      tx_settle();
      repeat (12) begin
        cq_put(random_entry(8'($urandom_range(60, 62)), 2), rec);
        repeat ($urandom_range(10, 300)) @(posedge core_clk);
      end
      tx_settle();
      read_counters(new_counts);
      tx_check_all_sent();
      for (int i = first; i < tx_log.size(); i++) begin
        entries += tx_log[i].entries.size();
        if (tx_log[i].kind == 1 && tx_log[i].req.flags[1])
          retx++;
      end
      foreach (want[a]) want[a] = -1;
      want[TX_FRAMES] = count_kind(1, 0.0) + count_kind(2, 0.0);
      want[TX_CONTROL_FRAMES] = count_kind(2, 0.0);
      want[TX_CONTROL_ENTRIES] = entries;
      want[TX_RETRANSMITS] = retx;
      note($sformatf("%0d data frames (%0d with RETX), %0d control frames with %0d entries",
                     count_kind(1, 0.0), retx, count_kind(2, 0.0), entries));
      check_deltas("transmit", old_counts, new_counts, want);
    endtask
  
    // ---------------------------------------------------------------
    // resets in mid-traffic
  
    task automatic t_rst_rx_link_loss();
      RxItem item;
      DataPkt p;
      ev_ready_mode = 1;
      repeat (6) void'(send_data($urandom_range(2, 400)));
      send_ctrl(5, 2);
      rx_wait_sent();
  
      // cut a long frame with the link-loss reset
      item = rx_send(fresh(1456).build());
      while (!rx_busy)
        @(posedge rx_clk);
      repeat (500) @(posedge rx_clk);
      next_rx_rst = 1'b1;
      note("rx_rst asserted 500 bytes into a 1518-byte frame, 7 frames committed and unread");
      repeat (3) void'(rx_send(fresh($urandom_range(2, 500)).build()));
      wait_us(3);
      ev_ready_mode = 0;
      rx_wait_sent();
      wait_us(20);
      note($sformatf("%0d events drained during the reset", received_events.size()));
      check_events();
  
      // A frame whose preamble starts in the first cycle after the release,
      // at twelve phases of rx_clk against core_clk.
      for (int round = 0; round < 12; round++) begin
        expect_group++;
        if (round > 0) begin
          next_rx_rst = 1'b1;
          wait_us(2);
          repeat ($urandom_range(0, 40)) @(posedge rx_clk);
        end
        p = make_pkt($urandom_range(2, 600));
        item = new;
        item.data = data_frame(p).build();
        item.release_rx_rst = 1;
        rx_items.push_back(item);
        expect_data(p);
        rx_wait_sent();
      end
      note("rx_rst released under the preamble of a frame, twelve times");
      repeat (5) void'(send_data($urandom_range(2, 1456)));
      send_ctrl(3, 2);
      rx_settle();
      check_events();
    endtask

    task automatic t_rst_rx_stalled_core();
      DataPkt  posts[$];
      RxItem   items[$];
      realtime t_ready;
      int      first = -1;
      ev_ready_mode = 1;
      repeat (5) void'(send_data($urandom_range(2, 600)));
      rx_wait_sent();
      wait_us(2);
      next_rx_rst = 1'b1;
      wait_us(1);
      next_rx_rst = 1'b0;
      note("1 us rx_rst with five frames committed and the core stalled");
  
      expect_group++;
      for (int i = 0; i < 40; i++) begin
        DataPkt p = make_pkt($urandom_range(2, 400));
        items.push_back(rx_send(data_frame(p).build()));
        posts.push_back(p);
        expect_data(p, 1);
        if (i == 8) begin
          while (!items[i].done)
            @(posedge rx_clk);
          ev_ready_mode = 0;
          t_ready = $realtime;
          note("core resumes reading");
        end
      end
      rx_settle();
  
      // frames are refused until the drain ends, then every one is taken
      foreach (posts[i]) begin
        bit got = 0;
        foreach (received_events[j])
          if (received_events[j].ev[52:21] == posts[i].rpc)
            got = 1;
        if (got && first < 0)
          first = i;
        if (!got && first >= 0)
          fail($sformatf("frame %0d after the release lost although frame %0d was taken", i, first));
        if (!got && items[i].t_start > t_ready + 5000.0)
          fail($sformatf("frame %0d, sent %0.2f us after the core resumed, lost", i,
                         (items[i].t_start - t_ready) / 1000.0));
      end
      note($sformatf("first frame taken after the release: %0d of 40", first));
      check_events();
    endtask
  
    // send an entry every 2 us until stopped
    bit entry_stream_on;
    bit entry_stream_running;
  
    task automatic entry_stream(int peer);
      CqRec rec;
      entry_stream_running = 1;
      while (entry_stream_on) begin
        cq_put(random_entry(8'(peer), 2), rec);
        wait_us(2);
      end
      entry_stream_running = 0;
    endtask
  
    task automatic t_rst_tx_port();
      realtime t_assert;
      realtime t_release;
      int      started;
      next_ctrl_hold = 6'd1;
      flow_len = 1456;
      flow_on = 1;
      entry_stream_on = 1;
      fork
        entry_stream(60);
      join_none
      wait_us(30);
  
      // cut a data frame on the wire
      while (tx_current == null || tx_current.raw.size() < 300 || tx_current.raw[50] != 8'h11)
        @(posedge gtx_clk);
      cut_from = $realtime;
      cut_to = $realtime + 200.0;
      next_tx_port_rst = 1'b1;
      t_assert = $realtime;
      tx_reset_point();
      header_limit = 2000.0;
      note("tx_port_rst asserted 300 bytes into a data frame");
      wait_us(6);
  
      // release while a discarded frame is streaming its payload
      entry_stream_on = 0;
      while (entry_stream_running)
        @(posedge core_clk);
      while (!(source_in_payload && source_beats >= 20))
        @(posedge core_clk);
      next_tx_port_rst = 1'b0;
      t_release = $realtime;
      last_release = $realtime;
      note("tx_port_rst released 20 beats into a discarded frame");
      header_limit = 40000.0;
      begin
        CqRec rec;
        tick();
        cq_put(random_entry(8'd61, 2), rec, 1);
      end
      entry_stream_on = 1;
      fork
        entry_stream(60);
      join_none
      wait_us(40);
      entry_stream_on = 0;
      flow_on = 0;
      wait_us(3);
      tx_settle();
      tx_check_all_sent();
  
      started = 0;
      foreach (tx_log[i])
        if (tx_log[i].t_start > t_assert + 50.0 && tx_log[i].t_start < t_release)
          started++;
      if (started != 0)
        fail($sformatf("%0d frames started on the wire while tx_port_rst was asserted", started));
      if (cut_seen != 1)
        fail($sformatf("%0d cut frames seen, want the one in progress", cut_seen));
      note($sformatf("%0d headers taken and dropped in reset, longest source wait %0.2f us",
                     dtx_dropped, source_wait_max / 1000.0));
      if (count_kind(1, t_release + 1000.0) == 0 || count_kind(2, t_release + 1000.0) == 0)
        fail("no data or control frames after the release");
    endtask
  
    task automatic t_rst_tx_port_counters();
      counts_t old_counts;
      counts_t new_counts;
      int      entries = 0;
      int      headers;
      CqRec    rec;
      next_ctrl_hold = 6'd1;
      flow_len = 1456;
      flow_on = 1;
      wait_us(10);
      read_counters(old_counts);
      headers = dtx_dropped;

      // assert while the builder takes a payload
      while (!(source_in_payload && source_beats >= 10))
        tick();
      next_tx_port_rst = 1'b1;
      tx_reset_point();
      cut_from = $realtime;
      cut_to = $realtime + 200.0;
      wait_us(1);
      repeat (3) begin
        cq_put(random_entry(8'd62, 2), rec);
        entries++;
        repeat (20) @(posedge core_clk);
      end
      wait_us(4);
      flow_on = 0;
      tx_source_idle();
      headers = dtx_dropped - headers;
      next_tx_port_rst = 1'b0;
      note($sformatf("in reset: %0d entries offered, %0d data frames taken", entries, headers));
      wait_us(5);
      tx_settle();
      read_counters(new_counts);
      if (new_counts[CTRL_DROP] - old_counts[CTRL_DROP] < entries ||
          new_counts[CTRL_DROP] - old_counts[CTRL_DROP] > entries + 4)
        fail($sformatf("CTRL_DROP changed by %0d for %0d entries dropped in reset",
                       new_counts[CTRL_DROP] - old_counts[CTRL_DROP], entries));
      if (new_counts[TX_DISCARD] - old_counts[TX_DISCARD] < headers ||
          new_counts[TX_DISCARD] - old_counts[TX_DISCARD] > headers + 4)
        fail($sformatf("TX_DISCARD changed by %0d for %0d frames dropped in reset",
                       new_counts[TX_DISCARD] - old_counts[TX_DISCARD], headers));
      dtx_pending.delete();
      cq_pending.delete();
    endtask
  
    // A transmit reset at a growing delay after each batch of entries, so
    // that it catches frames being built, waiting in the ring and on the wire
    task automatic t_rst_tx_ctrl_entries();
      counts_t old_counts;
      counts_t new_counts;
      int      first;
      int      offered = 0;
      int      entries = 0;
      int      frames;
      int      counted;
      int      late_cut[$];
      bit      matched = 0;
      realtime start;
      CqRec    rec;
      next_ctrl_hold = 6'd1;
      read_counters(old_counts);
      first = tx_log.size();
      start = $realtime;
      for (int round = 0; round < 16; round++) begin
        int batch = $urandom_range(1, 4);
        repeat (batch) cq_put(random_entry(8'(40 + round), 2), rec);
        offered += batch;
        repeat (12 * round) @(posedge core_clk);
        next_tx_port_rst = 1'b1;
        tx_reset_point();
        cut_from = $realtime;
        cut_to = $realtime + 200.0;
        wait_us(2);
        next_tx_port_rst = 1'b0;
        last_release = $realtime;
        wait_us(1);
        tx_settle();
      end
      read_counters(new_counts);

      // A control frame cut within its last FCS bytes may count as sent, but
      // then its entries count with it
      for (int i = first; i < tx_log.size(); i++) begin
        bytes_t d = tx_log[i].data;
        entries += tx_log[i].entries.size();
        if (tx_log[i].kind == 0 && d.size() >= 46 && d[42] == 8'h21 &&
            d.size() >= 18 + int'(get16(d, 16)) - 3)
          late_cut.push_back(int'(d[45][5:0]));
      end
      frames = new_counts[TX_CONTROL_FRAMES] - old_counts[TX_CONTROL_FRAMES];
      counted = new_counts[TX_CONTROL_ENTRIES] - old_counts[TX_CONTROL_ENTRIES];
      note($sformatf("%0d entries offered, %0d control frames with %0d entries on the wire, %0d cut (%0d at the FCS)",
                     offered, count_kind(2, start), entries, cut_seen, late_cut.size()));
      note($sformatf("TX_CONTROL_FRAMES changed by %0d, TX_CONTROL_ENTRIES by %0d", frames, counted));
      for (int pick = 0; pick < (1 << late_cut.size()); pick++) begin
        int extra_frames = 0;
        int extra_entries = 0;
        foreach (late_cut[i])
          if (pick[i]) begin
            extra_frames++;
            extra_entries += late_cut[i];
          end
        if (frames == count_kind(2, start) + extra_frames && counted == entries + extra_entries)
          matched = 1;
      end
      if (!matched)
        fail($sformatf("TX_CONTROL_FRAMES and TX_CONTROL_ENTRIES changed by %0d and %0d for %0d frames with %0d entries on the wire",
                       frames, counted, count_kind(2, start), entries));
      dtx_pending.delete();
      cq_pending.delete();
    endtask

    bit   in_core_reset;
    CqRec reset_entry;
    CqRec late_entry;
  
    task automatic t_rst_core();
      realtime t_assert;
      realtime t_release;
      int      started = 0;
      ev_check_reset = 1;
      next_ctrl_hold = 6'd1;
      flow_len = 1456;
      flow_on = 1;
      ev_ready_mode = 0;
  
      // delivered before the reset
      repeat (10) void'(send_data($urandom_range(2, 700)));
      send_ctrl(4, 2);
      rx_settle();
      check_events();
  
      // committed but unread, then one cut by the reset
      ev_ready_mode = 1;
      repeat (4) void'(rx_send(fresh($urandom_range(2, 500)).build()));
      rx_wait_sent();
      void'(rx_send(fresh(1456).build()));
      while (!rx_busy)
        @(posedge rx_clk);
      repeat (300) @(posedge rx_clk);
      while (tx_current == null || tx_current.raw.size() < 200)
        @(posedge gtx_clk);
      tick();
      next_core_rst = 1'b1;
      t_assert = $realtime;
      cut_from = $realtime;
      cut_to = $realtime + 200.0;
      tx_reset_point();
      mover_flush();
      in_core_reset = 1;
      note("core_rst asserted with 4 frames unread, one arriving and a data frame on the wire");

      // nothing is accepted in reset
      fork
        while (in_core_reset) begin
          @(negedge core_clk);
          if (core_rst && (dtx_hdr_ready || dtx_pl_ready || cq_ready))
            fail("ready high during core_rst");
        end
      join_none
      repeat (3) void'(rx_send(fresh($urandom_range(2, 500)).build()));
      rx_wait_sent();
      wait_us(1);
      note("three more frames received in reset");

      // release with a header waiting
      ev_ready_mode = 0;
      tick();
      next_core_rst = 1'b0;
      in_core_reset = 0;
      t_release = $realtime;
      cq_put(random_entry(8'd70, 2), reset_entry, 1);
      note($sformatf("core_rst released with a data header waiting, entry in the first cycle %s",
                     reset_entry.refused ? "refused" : "taken"));
      wait_us(6);
      cq_put(random_entry(8'd71, 2), late_entry);
      if (late_entry.refused)
        fail("control entry refused 6 us after the core reset");
      expect_group++;
      next_handle = -1;
      rx_wait_sent();
      wait_us(1);
      repeat (8) void'(send_data($urandom_range(2, 1456)));
      send_ctrl(3, 2);
      wait_us(40);
      flow_on = 0;
      rx_settle();
      check_events();
      tx_settle();
      tx_check_all_sent();
      foreach (tx_log[i])
        if (tx_log[i].t_start > t_assert + 50.0 && tx_log[i].t_start < t_release)
          started++;
      if (started != 0)
        fail($sformatf("%0d frames started on the wire during core_rst", started));
      if (cut_seen != 1)
        fail($sformatf("%0d cut frames seen, want the one in progress", cut_seen));
    endtask
  
    task automatic t_rst_core_counters();
      counts_t old_counts;
      counts_t new_counts;
      int      want [16];
      Frame    f;
      ev_ready_mode = 0;
      repeat (5) void'(send_data($urandom_range(2, 300)));
      f = fresh(100);
      f.fcs_bad = 1;
      void'(rx_send(f.build()));
      repeat (3) dtx_queue.push_back(make_tx(100));
      rx_settle();
      tx_settle();
      check_events();
      tx_check_all_sent();
      read_counters(old_counts);
  
      tick();
      next_core_rst = 1'b1;
      mover_flush();
      repeat (3) void'(rx_send(fresh($urandom_range(2, 300)).build()));
      rx_wait_sent();
      wait_us(1);
      tick();
      next_core_rst = 1'b0;
      note("core_rst held while three good frames arrived");
      wait_us(3);
      read_counters(new_counts);
      foreach (want[a]) want[a] = (a < 12) ? 0 : -1;
      want[RX_FRAMES] = -1;
      want[RX_FIFO_FULL] = 3;
      note($sformatf("RX_FRAMES %0d, RX_DATA %0d, TX_FRAMES %0d before; %0d, %0d, %0d after",
                     old_counts[RX_FRAMES], old_counts[RX_DATA], old_counts[TX_FRAMES], new_counts[RX_FRAMES],
                     new_counts[RX_DATA], new_counts[TX_FRAMES]));
      check_deltas("core reset", old_counts, new_counts, want);
      if (new_counts[RX_FRAMES] < old_counts[RX_FRAMES])
        fail("RX_FRAMES went back across the core reset");
    endtask
  
    // ---------------------------------------------------------------
    // in-band link status and the activity toggle
  
    task automatic wait_link(bit up, string what);
      realtime start = $realtime;
      while (link_up !== up && $realtime - start < 2000.0)
        @(posedge core_clk);
      if (link_up !== up)
        fail($sformatf("link_up not %0d within 2 us of %s", up, what));
      else
        note($sformatf("link_up %0d after %0.2f us (%s)", up, ($realtime - start) / 1000.0, what));
    endtask
  
    // longest run of core cycles without an edge of the synchronized toggle
    task automatic toggle_gap(realtime span, output int longest);
      bit [2:0] seen = 0;
      int       run = 0;
      realtime  start = $realtime;
      longest = 0;
      while ($realtime - start < span) begin
        @(posedge core_clk);
        seen = {seen[1:0], rx_alive_toggle};
        if (seen[2] != seen[1])
          run = 0;
        else
          run++;
        if (run > longest)
          longest = run;
      end
    endtask
  
    task automatic t_link_inband();
      int longest;
      if (link_up !== 1'b1 || link_speed !== 2'b10 || link_duplex !== 1'b1)
        fail($sformatf("status 1000 Mb/s full duplex up read as up %0d speed %0d duplex %0d",
                       link_up, link_speed, link_duplex));
  
      status_nibble = 4'b1100;
      wait_link(0, "link-down status");
      next_rx_rst = 1'b1;
      note("rx_rst asserted for the link loss");
      wait_us(2);
  
      status_nibble = 4'b1101;
      wait_link(1, "link-up status while rx_rst is held");
      status_nibble = 4'b0011;
      wait_us(2);
      if (link_up !== 1'b1 || link_speed !== 2'b01 || link_duplex !== 1'b0)
        fail($sformatf("status 100 Mb/s half duplex read as up %0d speed %0d duplex %0d",
                       link_up, link_speed, link_duplex));
      status_nibble = 4'b1101;
      wait_us(2);
  
      toggle_gap(5000.0, longest);
      note($sformatf("activity toggle in rx_rst: longest gap %0d core cycles", longest));
      if (longest >= 64)
        fail($sformatf("no toggle edge for %0d core cycles with rx_clk running", longest));
      rx_clk_on = 0;
      wait_us(1);
      toggle_gap(3000.0, longest);
      note($sformatf("rx_clk stopped: %0d core cycles without an edge", longest));
      if (longest < 250)
        fail("activity toggle moved with rx_clk stopped");
      rx_clk_on = 1;
      wait_us(1);
  
      next_rx_rst = 1'b0;
      wait_us(2);
      ev_ready_mode = 0;
      void'(send_data(100));
      rx_settle();
      check_events();
    endtask
  
    // ---------------------------------------------------------------
    task automatic run_test(string name);
      case (name)
        "defs_layout":             t_defs_layout();
        "rx_data_sizes":           t_rx_data_sizes();
        "rx_ctrl_entries":         t_rx_ctrl_entries();
        "rx_err_fcs":              rx_bad_cases("fcs");
        "rx_err_ip_checksum":      rx_bad_cases("ip_checksum");
        "rx_err_udp_checksum":     rx_bad_cases("udp_checksum");
        "rx_udp_checksum_zero":    t_rx_udp_checksum_zero();
        "rx_err_runt":             rx_bad_cases("runt");
        "rx_err_oversize":         rx_bad_cases("oversize");
        "rx_err_dst_mac":          rx_bad_cases("dst_mac");
        "rx_err_dst_ip":           rx_bad_cases("dst_ip");
        "rx_err_udp_port":         rx_bad_cases("udp_port");
        "rx_err_subnet":           rx_bad_cases("subnet");
        "rx_err_ihl":              rx_bad_cases("ihl");
        "rx_err_fragment":         rx_bad_cases("fragment");
        "rx_err_protocol":         rx_bad_cases("protocol");
        "rx_err_ip_version":       rx_bad_cases("ip_version");
        "rx_err_ethertype":        rx_bad_cases("ethertype");
        "rx_err_transport":        rx_bad_cases("transport");
        "rx_err_lengths":          rx_bad_cases("lengths");
        "rx_err_data_fields":      rx_bad_cases("data_fields");
        "rx_err_ctrl_count":       rx_bad_cases("ctrl_count");
        "rx_counters":             t_rx_counters();
        "rx_padded_min":           t_rx_padded_min();
        "rx_preamble":             t_rx_preamble();
        "rx_line_rate_fast":       t_rx_line_rate();
        "rx_line_rate_slow":       t_rx_line_rate();
        "rx_fifo_full":            t_rx_fifo_full();
        "rx_event_fifo_depth":     t_rx_event_fifo_depth();
        "rx_ack_fifo_depth":       t_rx_ack_fifo_depth();
        "rx_event_latency":        t_rx_event_latency();
        "tx_data_frames":          t_tx_data();
        "tx_line_rate":            t_tx_line_rate();
        "tx_ctrl_frames":          t_tx_ctrl_frames();
        "tx_ctrl_ahead":           t_tx_ctrl_ahead();
        "tx_ctrl_hold_count":      t_tx_ctrl_hold_count();
        "tx_ctrl_hold_age":        t_tx_ctrl_hold_age();
        "tx_ctrl_hold_other_peer": t_tx_ctrl_hold_other_peer();
        "tx_ctrl_merge":           t_tx_ctrl_merge();
        "tx_ctrl_frame_limit":     t_tx_ctrl_frame_limit();
        "tx_cq_accept":            t_tx_cq_accept();
        "tx_cq_burst":             t_tx_cq_burst();
        "tx_counters":             t_tx_counters();
        "rst_rx_link_loss":        t_rst_rx_link_loss();
        "rst_rx_stalled_core":     t_rst_rx_stalled_core();
        "rst_tx_port":             t_rst_tx_port();
        "rst_tx_port_counters":    t_rst_tx_port_counters();
        "rst_tx_ctrl_entries":     t_rst_tx_ctrl_entries();
        "rst_core":                t_rst_core();
        "rst_core_counters":       t_rst_core_counters();
        "link_inband":             t_link_inband();
        default:                   fail($sformatf("no test named %s", name));
      endcase
    endtask
