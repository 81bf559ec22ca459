// Port unit testbench

`timescale 1ns/1fs

`include "hv_defs.vh"

module tb_port;
  import hv_frame_pkg::*;

  localparam bit [1:0]  PORT      = 2'd2;
  localparam bit [47:0] LOCAL_MAC = 48'h02_48_56_4E_31_02;
  localparam bit [31:0] LOCAL_IP  = 32'h0A_14_1E_C8;
  localparam bit [31:0] SUBNET    = 32'h0A_14_1E_00;
  localparam bit [15:0] UDP_PORT  = 16'h4856;

  localparam real GTX_HALF  = 4.0;
  localparam real CORE_HALF = 16.0 / 3.0;

  // port counter addresses (register offset / 4)
  localparam int RX_FRAMES          = 0;
  localparam int RX_BAD_FCS         = 1;
  localparam int RX_BAD_CHECKSUM    = 2;
  localparam int RX_FILTERED        = 3;
  localparam int RX_MALFORMED       = 4;
  localparam int RX_FIFO_FULL       = 5;
  localparam int RX_DATA            = 6;
  localparam int RX_ACK_ENTRIES     = 7;
  localparam int TX_FRAMES          = 8;
  localparam int TX_CONTROL_FRAMES  = 9;
  localparam int TX_CONTROL_ENTRIES = 10;
  localparam int TX_RETRANSMITS     = 11;
  localparam int CTRL_DROP          = 12;
  localparam int TX_DISCARD         = 13;

  localparam int REQUIRED  = 0;
  localparam int OPTIONAL  = 1;
  localparam int FORBIDDEN = 2;

  string counter_name [16] = '{"RX_FRAMES", "RX_BAD_FCS", "RX_BAD_CHECKSUM", "RX_FILTERED",
                               "RX_MALFORMED", "RX_FIFO_FULL", "RX_DATA", "RX_ACK_ENTRIES",
                               "TX_FRAMES", "TX_CONTROL_FRAMES", "TX_CONTROL_ENTRIES",
                               "TX_RETRANSMITS", "CTRL_DROP", "TX_DISCARD", "LINK_LOSS",
                               "reserved"};

  // ---------------------------------------------------------------
  // test bookkeeping
  string test_name;
  int    errors;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("  error at %0.3f us: %s", $realtime / 1000.0, msg);
  endfunction

  function automatic void note(string msg);
    $display("  [%0.3f us] %s", $realtime / 1000.0, msg);
  endfunction

  // ---------------------------------------------------------------
  // clocks
  bit  rx_clk;
  bit  gtx_clk;
  bit  core_clk;
  bit  rx_clk_on = 1;
  real rx_ppm = 100.0;

  initial forever #(GTX_HALF) gtx_clk = ~gtx_clk;

  initial begin
    #0.7;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    real half;
    if (!$value$plusargs("TEST=%s", test_name))
      test_name = "";
    if (test_name.len() > 5 && test_name.substr(test_name.len() - 5, test_name.len() - 1) == "_slow")
      rx_ppm = -100.0;
    half = 4.0 / (1.0 + rx_ppm * 1.0e-6);
    #1.3;
    forever begin
      #(half);
      if (rx_clk_on)
        rx_clk = ~rx_clk;
    end
  end

  // ---------------------------------------------------------------
  // device under test
  logic                rx_rst = 1;
  logic                rx_por_rst = 1;
  logic                tx_port_rst = 1;
  logic                core_rst = 1;
  logic [4:0]          rgmii_rx_rise = 0;
  logic [4:0]          rgmii_rx_fall = 0;
  wire  [4:0]          rgmii_tx_rise;
  wire  [4:0]          rgmii_tx_fall;
  wire                 rx_alive_toggle;
  logic [5:0]          cfg_ctrl_hold = 6'd16;
  logic [7:0]          cfg_ctrl_age = 8'd8;
  wire                 link_up;
  wire  [1:0]          link_speed;
  wire                 link_duplex;
  wire                 ev_valid;
  wire  [215:0]        ev_data;
  logic                ev_ready = 0;
  logic [8:0]          rxf_rd_addr = 0;
  wire  [71:0]         rxf_rd_data;
  logic                rxf_release_valid = 0;
  logic [9:0]          rxf_release_words = 0;
  logic                cq_valid = 0;
  logic [207:0]        cq_data = 0;
  wire                 cq_ready;
  wire                 cq_full;
  wire  [7:0]          peer_rd_addr;
  logic [47:0]         peer_rd_mac = 0;
  logic                dtx_hdr_valid = 0;
  wire                 dtx_hdr_ready;
  logic [47:0]         dtx_hdr_mac = 0;
  logic [7:0]          dtx_hdr_peer = 0;
  logic [31:0]         dtx_hdr_rpc = 0;
  logic [15:0]         dtx_hdr_idx = 0;
  logic [7:0]          dtx_hdr_flags = 0;
  logic [23:0]         dtx_hdr_offset = 0;
  logic [23:0]         dtx_hdr_msg_bytes = 0;
  logic [15:0]         dtx_hdr_msg_pkts = 0;
  logic [10:0]         dtx_hdr_len = 0;
  logic                dtx_pl_valid = 0;
  wire                 dtx_pl_ready;
  logic [63:0]         dtx_pl_data = 0;
  logic                dtx_pl_last = 0;
  logic [3:0]          dtx_pl_bytes = 0;
  logic [3:0]          cnt_rd_addr = 0;
  wire  [31:0]         cnt_rd_data;
  wire  [9:0]          dtx_room;
  wire                 dtx_sent;
  wire                 dtx_down;

  hv_port #(.PORT(PORT)) dut (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_por_rst(rx_por_rst),
    .gtx_clk(gtx_clk), .tx_port_rst(tx_port_rst),
    .core_clk(core_clk), .core_rst(core_rst),
    .rgmii_rx_rise(rgmii_rx_rise), .rgmii_rx_fall(rgmii_rx_fall),
    .rgmii_tx_rise(rgmii_tx_rise), .rgmii_tx_fall(rgmii_tx_fall),
    .rx_alive_toggle(rx_alive_toggle),
    .cfg_local_mac(LOCAL_MAC), .cfg_local_ip(LOCAL_IP), .cfg_subnet(SUBNET),
    .cfg_udp_port(UDP_PORT), .cfg_ctrl_hold(cfg_ctrl_hold), .cfg_ctrl_age(cfg_ctrl_age),
    .link_up(link_up), .link_speed(link_speed), .link_duplex(link_duplex),
    .ev_valid(ev_valid), .ev_data(ev_data), .ev_ready(ev_ready),
    .rxf_rd_addr(rxf_rd_addr), .rxf_rd_data(rxf_rd_data),
    .rxf_release_valid(rxf_release_valid), .rxf_release_words(rxf_release_words),
    .cq_valid(cq_valid), .cq_data(cq_data), .cq_full(cq_full), .cq_ready(cq_ready),
    .peer_rd_addr(peer_rd_addr), .peer_rd_mac(peer_rd_mac),
    .dtx_hdr_valid(dtx_hdr_valid), .dtx_hdr_ready(dtx_hdr_ready),
    .dtx_hdr_mac(dtx_hdr_mac), .dtx_hdr_peer(dtx_hdr_peer), .dtx_hdr_rpc(dtx_hdr_rpc),
    .dtx_hdr_idx(dtx_hdr_idx), .dtx_hdr_flags(dtx_hdr_flags), .dtx_hdr_offset(dtx_hdr_offset),
    .dtx_hdr_msg_bytes(dtx_hdr_msg_bytes), .dtx_hdr_msg_pkts(dtx_hdr_msg_pkts),
    .dtx_hdr_len(dtx_hdr_len),
    .dtx_pl_valid(dtx_pl_valid), .dtx_pl_ready(dtx_pl_ready), .dtx_pl_data(dtx_pl_data),
    .dtx_pl_last(dtx_pl_last), .dtx_pl_bytes(dtx_pl_bytes),
    .dtx_room(dtx_room), .dtx_sent(dtx_sent), .dtx_down(dtx_down),
    .cnt_rd_addr(cnt_rd_addr), .cnt_rd_data(cnt_rd_data));

  // data frames that the port reports sent
  int departures = 0;
  always @(posedge core_clk)
    if (dtx_sent)
      departures++;

  // ---------------------------------------------------------------
  // input registers
  // The testbench sets the next_ copies at a negedge, and these blocks load
  // them into the inputs at the next posedge. The simulator does not always
  // re-evaluate the logic behind an input written from a class method in
  // mid-cycle, so no procedure writes an input directly.
  logic         next_core_rst = 1;
  logic         next_tx_port_rst = 1;
  logic         next_rx_rst = 1;
  logic         next_rx_por_rst = 1;
  logic [5:0]   next_ctrl_hold = 6'd16;
  logic [7:0]   next_ctrl_age = 8'd8;
  logic [8:0]   next_rd_addr = 0;
  logic         next_release_valid = 0;
  logic [9:0]   next_release_words = 0;
  logic         next_cq_valid = 0;
  logic [207:0] next_cq_data = 0;
  logic         next_hdr_valid = 0;
  logic [47:0]  next_hdr_mac = 0;
  logic [7:0]   next_hdr_peer = 0;
  logic [31:0]  next_hdr_rpc = 0;
  logic [15:0]  next_hdr_idx = 0;
  logic [7:0]   next_hdr_flags = 0;
  logic [23:0]  next_hdr_offset = 0;
  logic [23:0]  next_hdr_msg_bytes = 0;
  logic [15:0]  next_hdr_msg_pkts = 0;
  logic [10:0]  next_hdr_len = 0;
  logic         next_pl_valid = 0;
  logic [63:0]  next_pl_data = 0;
  logic         next_pl_last = 0;
  logic [3:0]   next_pl_bytes = 0;
  logic [3:0]   next_cnt_addr = 0;
  int           ev_ready_mode;

  always @(posedge core_clk) begin
    core_rst          <= next_core_rst;
    cfg_ctrl_hold     <= next_ctrl_hold;
    cfg_ctrl_age      <= next_ctrl_age;
    rxf_rd_addr       <= next_rd_addr;
    rxf_release_valid <= next_release_valid;
    rxf_release_words <= next_release_words;
    cq_valid          <= next_cq_valid;
    cq_data           <= next_cq_data;
    dtx_hdr_valid     <= next_hdr_valid;
    dtx_hdr_mac       <= next_hdr_mac;
    dtx_hdr_peer      <= next_hdr_peer;
    dtx_hdr_rpc       <= next_hdr_rpc;
    dtx_hdr_idx       <= next_hdr_idx;
    dtx_hdr_flags     <= next_hdr_flags;
    dtx_hdr_offset    <= next_hdr_offset;
    dtx_hdr_msg_bytes <= next_hdr_msg_bytes;
    dtx_hdr_msg_pkts  <= next_hdr_msg_pkts;
    dtx_hdr_len       <= next_hdr_len;
    dtx_pl_valid      <= next_pl_valid;
    dtx_pl_data       <= next_pl_data;
    dtx_pl_last       <= next_pl_last;
    dtx_pl_bytes      <= next_pl_bytes;
    cnt_rd_addr       <= next_cnt_addr;
    case (ev_ready_mode)
      0:       ev_ready <= 1'b1;
      1:       ev_ready <= 1'b0;
      default: ev_ready <= 1'($urandom_range(0, 1));
    endcase
  end

  always @(posedge gtx_clk)
    tx_port_rst <= next_tx_port_rst;

  // peer table, one cycle to read
  always @(posedge core_clk)
    peer_rd_mac <= bench.peer_mac(peer_rd_addr);

  // ---------------------------------------------------------------
  // RGMII receive driver
  class RxItem;
    bytes_t  data;
    bit      raw;
    int      error_at = -1;
    int      gap = 12;
    bit      release_rx_rst;
    realtime t_start;
    realtime t_end;
    bit      done;
  endclass

  RxItem    rx_items[$];
  bit       rx_busy;
  bit [3:0] status_nibble = 4'hD;
  realtime  rx_last_end;

  // the resets of the receive domain change only here, at an rx_clk edge
  task automatic rx_edge();
    @(posedge rx_clk);
    rx_por_rst <= next_rx_por_rst;
    rx_rst     <= next_rx_rst;
  endtask

  // one byte a cycle: preamble, SFD, frame, then the gap with the status
  initial begin
    RxItem item;
    byte unsigned value;
    forever begin
      rx_edge();
      if (rx_items.size() == 0) begin
        rgmii_rx_rise <= {1'b0, status_nibble};
        rgmii_rx_fall <= {1'b0, status_nibble};
        continue;
      end
      rx_busy = 1;
      item = rx_items.pop_front();
      if (item.release_rx_rst) begin
        next_rx_rst = 1'b0;
        rx_rst    <= 1'b0;
      end
      item.t_start = $realtime;
      // a raw item carries its own preamble; RX_ER marks one byte
      for (int i = 0; i < item.data.size() + (item.raw ? 0 : 8); i++) begin
        if (i > 0)
          rx_edge();
        if (item.raw)
          value = item.data[i];
        else
          value = (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : item.data[i - 8];
        rgmii_rx_rise <= {1'b1, value[3:0]};
        rgmii_rx_fall <= {i != item.error_at, value[7:4]};
      end
      item.t_end  = $realtime;
      item.done   = 1;
      rx_last_end = $realtime;
      repeat (item.gap) begin
        rx_edge();
        rgmii_rx_rise <= {1'b0, status_nibble};
        rgmii_rx_fall <= {1'b0, status_nibble};
      end
      rx_busy = 0;
    end
  end

  // ---------------------------------------------------------------
  // reference receive frames
  int serial = 1;

  class DataPkt;
    bit [7:0]  peer;
    bit [7:0]  flags;
    bit [15:0] idx;
    bit [31:0] rpc;
    bit [23:0] msg_bytes;
    bit [15:0] msg_pkts;
    bytes_t    payload;

    function bit [23:0] offset();
      return 24'(int'(idx) * MSS);
    endfunction

    function bytes_t header();
      return data_header(flags, idx, rpc, offset(), msg_bytes, msg_pkts);
    endfunction
  endclass

  // ---------------------------------------------------------------
  // expected and received events
  class ExpectedEvent;
    bit [215:0] ev;
    bit         data;
    bytes_t     payload;
    bit         optional;
    int         group;
  endclass

  class ReceivedEvent;
    bit [215:0] ev;
    realtime    t;
    realtime    t_valid;
    bit [71:0]  words[$];
    bit         moved;
  endclass

  ExpectedEvent expected_events[$];
  ReceivedEvent received_events[$];
  int   next_handle = -1;
  int   expect_group;

  // ---------------------------------------------------------------
  // event port and payload mover
  bit      ev_check_reset;
  bit      ev_prev_valid;
  bit      ev_prev_ready;
  bit [215:0] ev_prev_data;
  realtime ev_valid_since;
  realtime last_event_time;

  ReceivedEvent    mover_q[$];
  bit      mover_busy;
  bit      release_on = 1;
  int      held_release[$];
  int      mover_gen;

  always @(negedge core_clk) begin
    if (core_rst) begin
      if (ev_check_reset && ev_valid)
        fail("ev_valid high during core_rst");
      ev_prev_valid = 0;
    end else begin
      if (ev_prev_valid && !ev_prev_ready) begin
        if (!ev_valid)
          fail("ev_valid fell without ev_ready");
        else if (ev_data != ev_prev_data)
          fail("ev_data changed while ev_valid waited for ev_ready");
      end
      if (ev_valid && (!ev_prev_valid || ev_prev_ready))
        ev_valid_since = $realtime;
      if (ev_valid && ev_ready) begin
        automatic ReceivedEvent g = new;
        g.ev      = ev_data;
        g.t       = $realtime;
        g.t_valid = ev_valid_since;
        received_events.push_back(g);
        last_event_time = $realtime;
        if (ev_data[2:0] == 3'd1)
          mover_q.push_back(g);
      end
      ev_prev_valid = ev_valid;
      ev_prev_ready = ev_ready;
      ev_prev_data  = ev_data;
    end
  end

  // read each DATA payload at its handle, then release it in order
  initial begin
    ReceivedEvent g;
    int   words;
    int   handle;
    int   gen;
    forever begin
      @(negedge core_clk);
      next_release_valid = 1'b0;
      if (release_on && held_release.size() != 0) begin
        next_release_valid = 1'b1;
        next_release_words = 10'(held_release.pop_front());
        continue;
      end
      if (mover_q.size() == 0 || core_rst)
        continue;
      mover_busy = 1;
      gen    = mover_gen;
      g      = mover_q.pop_front();
      words  = (int'(g.ev[143:133]) + 7) / 8;
      handle = int'(g.ev[152:144]);

      // the word asked for at one negedge is on rxf_rd_data two negedges later
      for (int c = 0; c < words + 2; c++) begin
        if (c > 0)
          @(negedge core_clk);
        if (c >= 2)
          g.words.push_back(rxf_rd_data);
        if (c < words)
          next_rd_addr = 9'((handle + c) % 512);
      end
      if (gen == mover_gen) begin
        g.moved = 1;
        if (release_on) begin
          next_release_valid = 1'b1;
          next_release_words = 10'(words);
        end else
          held_release.push_back(words);
      end
      mover_busy = 0;
    end
  end

  // ---------------------------------------------------------------
  // counters
  typedef bit [31:0] counts_t [16];

  // ---------------------------------------------------------------
  // data-frame source (the payload mover's transmit side)
  class TxReq;
    bit [47:0] mac;
    bit [7:0]  peer;
    bit [31:0] rpc;
    bit [15:0] idx;
    bit [7:0]  flags;
    bit [23:0] offset;
    bit [23:0] msg_bytes;
    bit [15:0] msg_pkts;
    bytes_t    payload;
    int        state;
    realtime   t_accept;
  endclass

  TxReq    dtx_queue[$];
  realtime last_offer;
  TxReq    dtx_pending[$];
  int      dtx_dropped;
  bit      flow_on;
  int      flow_len = 1456;
  bit      source_busy;
  bit      source_in_payload;
  int      source_beats;
  realtime source_wait_max;
  realtime header_limit = 40000.0;
  realtime beat_limit = 2000.0;
  realtime last_release = -1.0e9;
  bit      source_abort;

  initial begin
    TxReq r;
    forever begin
      @(negedge core_clk);
      if (source_abort)
        continue;
      if (dtx_queue.size() == 0 && flow_on)
        dtx_queue.push_back(bench.make_tx(flow_len));
      if (dtx_queue.size() == 0)
        continue;
      r = dtx_queue.pop_front();
      bench.send_tx(r);
    end
  end

  // ---------------------------------------------------------------
  // control queue writer
  class CqRec;
    Entry    e;
    int      seq;
    int      state;
    realtime t_accept;
    bit      refused;
    realtime t_sent;
    int      frame = -1;
  endclass

  CqRec    cq_pending[$];
  CqRec    cq_all[$];
  int      cq_seq;
  int      cq_refused;
  bit      cq_busy;

  // ---------------------------------------------------------------
  // RGMII transmit decoder and frame checks
  class TxFrame;
    bytes_t  raw;
    bytes_t  data;
    bit      preamble_ok;
    bit      er;
    realtime t_start;
    realtime t_end;
    int      gap_before;
    int      kind;
    string   error;
    TxReq    req;
    CqRec    entries[$];
    bit [7:0] peer;
  endclass

  TxFrame  tx_log[$];
  TxFrame  tx_current;
  int      tx_idle_run = 1000;
  realtime cut_from = -1.0;
  realtime cut_to = -1.0;
  int      cut_seen;

  always @(negedge gtx_clk) begin
    automatic bit       en = rgmii_tx_rise[4];
    automatic bit [7:0] value = {rgmii_tx_fall[3:0], rgmii_tx_rise[3:0]};
    if (en) begin
      if (tx_current == null) begin
        tx_current = new;
        tx_current.t_start    = $realtime;
        tx_current.gap_before = tx_idle_run;
      end
      tx_current.raw.push_back(value);
      if (rgmii_tx_rise[4] ^ rgmii_tx_fall[4])
        tx_current.er = 1;
      tx_idle_run = 0;
    end else begin
      if (tx_current != null) begin
        tx_current.t_end = $realtime;
        bench.tx_frame_done(tx_current);
        tx_current = null;
      end
      if (tx_idle_run < 1000000)
        tx_idle_run++;
    end
  end

  // ---------------------------------------------------------------

  // a frame that must be dropped
  class Raw;
    bytes_t b;
    string  what;
  endclass

  typedef Raw raw_list_t[$];

  // ---------------------------------------------------------------
  // procedures, kept in a class so that the simulator compiles each once
  class Bench;

    // peer table
    function automatic bit [47:0] peer_mac(bit [7:0] peer);
      return {40'h02_50_45_45_52, peer};
    endfunction

    function automatic RxItem rx_send(bytes_t data, int gap = 12);
      RxItem item = new;
      item.data = data;
      item.gap  = gap;
      rx_items.push_back(item);
      return item;
    endfunction

    task automatic rx_wait_sent();
      while (rx_items.size() != 0 || rx_busy)
        @(posedge rx_clk);
    endtask

    function automatic DataPkt make_pkt(int len, int peer = -1);
      DataPkt p = new;
      int extra;
      p.peer  = (peer < 0) ? 8'($urandom_range(0, 255)) : 8'(peer);
      p.flags = {6'd0, 1'($urandom), 1'($urandom)};
      p.rpc   = {8'($urandom), 24'(serial)};
      serial++;
      p.idx   = 16'($urandom_range(0, 2000));
      if (len == MSS && $urandom_range(0, 1) == 1) begin
        extra       = $urandom_range(1, 3 * MSS);
        p.msg_bytes = 24'((int'(p.idx) + 1) * MSS + extra);
        p.msg_pkts  = 16'((int'(p.msg_bytes) + MSS - 1) / MSS);
      end else begin
        p.msg_bytes = 24'(int'(p.idx) * MSS + len);
        p.msg_pkts  = p.idx + 16'd1;
      end
      repeat (len) p.payload.push_back(8'($urandom));
      return p;
    endfunction

    function automatic Frame base_frame(bit [7:0] peer);
      Frame f = new;
      f.dst_mac = LOCAL_MAC;
      f.src_mac = peer_mac(peer);
      f.ip_src  = {SUBNET[31:8], peer};
      f.ip_dst  = LOCAL_IP;
      f.ip_id   = 16'($urandom);
      f.udp_src = 16'($urandom_range(1024, 65535));
      f.udp_dst = UDP_PORT;
      f.pad_value = 8'($urandom_range(1, 255));
      return f;
    endfunction

    function automatic Frame data_frame(DataPkt p);
      Frame f = base_frame(p.peer);
      f.body = p.header();
      foreach (p.payload[i])
        f.body.push_back(p.payload[i]);
      return f;
    endfunction

    function automatic Frame ctrl_frame(bit [7:0] peer, Entry entries[$]);
      Frame f = base_frame(peer);
      bytes_t entry_bytes;
      f.body = ctrl_header(16'(entries.size()));
      foreach (entries[i]) begin
        entry_bytes = entries[i].to_wire();
        foreach (entry_bytes[j])
          f.body.push_back(entry_bytes[j]);
      end
      return f;
    endfunction

    function automatic void expect_data(DataPkt p, bit optional = 0);
      ExpectedEvent x = new;
      x.data       = 1;
      x.ev[2:0]    = 3'd1;
      x.ev[4:3]    = PORT;
      x.ev[12:5]   = p.peer;
      x.ev[20:13]  = p.flags;
      x.ev[52:21]  = p.rpc;
      x.ev[68:53]  = p.idx;
      x.ev[92:69]  = p.offset();
      x.ev[116:93] = p.msg_bytes;
      x.ev[132:117] = p.msg_pkts;
      x.ev[143:133] = 11'(p.payload.size());
      x.payload    = p.payload;
      x.optional   = optional;
      x.group      = expect_group;
      expected_events.push_back(x);
    endfunction

    function automatic void expect_acks(bit [7:0] peer, Entry entries[$], bit optional = 0);
      foreach (entries[i]) begin
        ExpectedEvent x = new;
        x.data       = 0;
        x.ev[2:0]    = 3'd2;
        x.ev[4:3]    = PORT;
        x.ev[12:5]   = peer;
        x.ev[20:13]  = entries[i].flags;
        x.ev[52:21]  = entries[i].rpc;
        x.ev[68:53]  = entries[i].base;
        x.ev[84:69]  = entries[i].grant;
        x.ev[212:85] = entries[i].flags[0] ? entries[i].bitmap : 128'd0;
        x.optional   = optional;
        x.group      = expect_group;
        expected_events.push_back(x);
      end
    endfunction

    // send a good DATA packet and expect its event
    function automatic DataPkt send_data(int len, int gap = 12, int peer = -1);
      DataPkt p = make_pkt(len, peer);
      Frame f = data_frame(p);
      void'(rx_send(f.build(), gap));
      expect_data(p);
      return p;
    endfunction

    function automatic void send_ctrl(int count, int bitmap_mode, int gap = 12);
      Entry entries[$];
      bit [7:0] peer = 8'($urandom_range(0, 255));
      Frame f;
      repeat (count) entries.push_back(random_entry(peer, bitmap_mode));
      f = ctrl_frame(peer, entries);
      void'(rx_send(f.build(), gap));
      expect_acks(peer, entries);
    endfunction

    function automatic bit [215:0] field(bit [215:0] v, int hi, int lo);
      return (v >> lo) & ((216'd1 << (hi - lo + 1)) - 216'd1);
    endfunction

    function automatic string event_diff(bit [215:0] got, bit [215:0] want, bit data);
      string s = "";
      string names[$];
      int    his[$];
      int    los[$];
      if (data) begin
        names = '{"kind", "port", "peer", "flags", "rpc", "index", "offset", "bytes", "packets",
                  "length", "bits 215:213"};
        his   = '{2, 4, 12, 20, 52, 68, 92, 116, 132, 143, 215};
        los   = '{0, 3, 5, 13, 21, 53, 69, 93, 117, 133, 213};
      end else begin
        names = '{"kind", "port", "peer", "flags", "rpc", "base", "grant", "bitmap", "bits 215:213"};
        his   = '{2, 4, 12, 20, 52, 68, 84, 212, 215};
        los   = '{0, 3, 5, 13, 21, 53, 69, 85, 213};
      end
      foreach (names[i])
        if (field(got, his[i], los[i]) != field(want, his[i], los[i]))
          s = {s, $sformatf(" %s %0h (want %0h)", names[i], field(got, his[i], los[i]),
                            field(want, his[i], los[i]))};
      return s;
    endfunction

    function automatic string event_key(bit [215:0] v);
      if (v[2:0] == 3'd1)
        return $sformatf("DATA rpc %08h index %0d", v[52:21], v[68:53]);
      return $sformatf("ACK rpc %08h base %0d grant %0d", v[52:21], v[68:53], v[84:69]);
    endfunction

    function automatic bit same_key(bit [215:0] a, bit [215:0] b);
      if (a[2:0] != b[2:0] || a[52:21] != b[52:21] || a[68:53] != b[68:53])
        return 0;
      return a[2:0] == 3'd1 || a[84:69] == b[84:69];
    endfunction

    // payload words read by the mover against the frame's payload
    function automatic void check_payload(ReceivedEvent g, ExpectedEvent x);
      int len = x.payload.size();
      int words = (len + 7) / 8;
      if (!g.moved) begin
        fail($sformatf("%s: payload never read", event_key(g.ev)));
        return;
      end
      for (int w = 0; w < words; w++) begin
        int       count = (len - 8 * w >= 8) ? 8 : len - 8 * w;
        bit [7:0] mask  = 8'((9'd1 << count) - 9'd1);
        if (g.words[w][71:64] != mask) begin
          fail($sformatf("%s: word %0d byte-valid mask %02h, want %02h", event_key(g.ev), w,
                         g.words[w][71:64], mask));
          return;
        end
        for (int b = 0; b < count; b++)
          if (g.words[w][8*b +: 8] != x.payload[8*w + b]) begin
            fail($sformatf("%s: payload byte %0d is %02h, want %02h", event_key(g.ev), 8*w + b,
                           g.words[w][8*b +: 8], x.payload[8*w + b]));
            return;
          end
      end
    endfunction

    // Compare received events with the expected ones, DATA and ACK each in
    // order. Each group starts after a pointer reset, so the handle chain
    // restarts there. In prefix mode the expected list may end early, for
    // events that a reset or a full FIFO legally removed.
    task automatic check_events(bit prefix = 0);
      int groups[$];
      bit taken[$];
      foreach (received_events[i])
        taken.push_back(0);
      foreach (expected_events[i]) begin
        bit known = 0;
        foreach (groups[n])
          known |= groups[n] == expected_events[i].group;
        if (!known)
          groups.push_back(expected_events[i].group);
      end
      groups.sort();
      foreach (groups[n]) begin
        if (n > 0)
          next_handle = -1;
        for (int kind = 1; kind <= 2; kind++) begin
          ExpectedEvent want_list[$];
          ReceivedEvent seen_list[$];
          int   e = 0;
          foreach (expected_events[i])
            if (int'(expected_events[i].ev[2:0]) == kind && expected_events[i].group == groups[n])
              want_list.push_back(expected_events[i]);
          foreach (received_events[i])
            if (!taken[i] && int'(received_events[i].ev[2:0]) == kind)
              foreach (want_list[j])
                if (same_key(want_list[j].ev, received_events[i].ev)) begin
                  seen_list.push_back(received_events[i]);
                  taken[i] = 1;
                  break;
                end
          foreach (seen_list[g]) begin
            ReceivedEvent  got = seen_list[g];
            string diff;
            int    found = -1;
            for (int i = e; i < want_list.size(); i++)
              if (same_key(want_list[i].ev, got.ev)) begin
                found = i;
                break;
              end
            if (found < 0) begin
              fail($sformatf("event %s out of order or repeated", event_key(got.ev)));
              continue;
            end
            for (int i = e; i < found; i++)
              if (!want_list[i].optional)
                fail($sformatf("missing event %s (a later one came)", event_key(want_list[i].ev)));
            e = found + 1;
            diff = event_diff(got.ev, want_list[found].ev, kind == 1);
            if (diff != "")
              fail($sformatf("%s:%s", event_key(got.ev), diff));
            if (kind == 1) begin
              int handle = int'(got.ev[152:144]);
              if (next_handle >= 0 && handle != next_handle)
                fail($sformatf("%s: handle %0d, want %0d (the last committed payload ends there)",
                               event_key(got.ev), handle, next_handle));
              next_handle = (handle + (want_list[found].payload.size() + 7) / 8) % 512;
              check_payload(got, want_list[found]);
            end
          end
          if (!prefix)
            for (int i = e; i < want_list.size(); i++)
              if (!want_list[i].optional)
                fail($sformatf("missing event %s", event_key(want_list[i].ev)));
        end
      end
      foreach (received_events[i])
        if (!taken[i])
          fail($sformatf("unexpected event %s, taken at %0.3f us", event_key(received_events[i].ev),
                         received_events[i].t / 1000.0));
      expected_events.delete();
      received_events.delete();
    endtask

    task automatic release_held();
      release_on = 1;
      while (held_release.size() != 0)
        tick();
      tick();
    endtask

    function automatic void mover_flush();
      mover_q.delete();
      held_release.delete();
      mover_gen++;
    endfunction

    // wait until the receive side has been quiet for a while
    task automatic rx_settle(realtime quiet = 3000.0);
      realtime start = $realtime;
      rx_wait_sent();
      forever begin
        @(posedge core_clk);
        if (mover_q.size() == 0 && !mover_busy && $realtime - last_event_time > quiet &&
            $realtime - rx_last_end > quiet && $realtime - start > quiet &&
            !(ev_valid && ev_ready_mode != 1))
          break;
      end
    endtask

    task automatic read_counters(output counts_t c);
      for (int a = 0; a < 16; a++) begin
        tick();
        next_cnt_addr = 4'(a);
        repeat (4) tick();
        c[a] = cnt_rd_data;
      end
    endtask

    // compare counter changes; -1 leaves a counter unchecked
    function automatic void check_deltas(string what, counts_t old_counts, counts_t new_counts,
                                         int want [16]);
      for (int a = 0; a < 16; a++)
        if (want[a] >= 0 && new_counts[a] - old_counts[a] != want[a])
          fail($sformatf("%s: %s changed by %0d, want %0d", what, counter_name[a],
                         new_counts[a] - old_counts[a], want[a]));
    endfunction

    function automatic TxReq make_tx(int len, int peer = -1);
      TxReq r = new;
      DataPkt p = make_pkt(len, peer);
      r.peer      = p.peer;
      r.mac       = peer_mac(p.peer);
      r.rpc       = p.rpc;
      r.idx       = p.idx;
      r.flags     = p.flags;
      r.offset    = p.offset();
      r.msg_bytes = p.msg_bytes;
      r.msg_pkts  = p.msg_pkts;
      r.payload   = p.payload;
      return r;
    endfunction

    function automatic int accept_state();
      if (core_rst || tx_port_rst)
        return FORBIDDEN;
      if ($realtime - last_release < 1000.0)
        return OPTIONAL;
      return REQUIRED;
    endfunction

    // Wait until the offer is on the inputs with ready high. The transfer
    // happens at the next posedge, so the caller may set its next offer.
    task automatic source_wait(string what, output bit blocked);
      realtime start = $realtime;
      realtime limit = (what == "header") ? header_limit : beat_limit;
      blocked = 0;
      forever begin
        tick();
        if (what == "header" ? (dtx_hdr_valid && dtx_hdr_ready) : (dtx_pl_valid && dtx_pl_ready))
          break;
        if (core_rst) begin
          start = $realtime;
          if (what != "header")
            break;
        end
        if ($realtime - start > limit) begin
          fail($sformatf("data source blocked for %0.1f us on a %s", limit / 1000.0, what));
          blocked = 1;
          break;
        end
      end
      if ($realtime - start > source_wait_max)
        source_wait_max = $realtime - start;
    endtask

    task automatic send_tx(TxReq r);
      int beats = (r.payload.size() + 7) / 8;
      int beat = 0;
      bit blocked;

      source_busy = 1;
      next_hdr_valid     = 1'b1;
      next_hdr_mac       = r.mac;
      next_hdr_peer      = r.peer;
      next_hdr_rpc       = r.rpc;
      next_hdr_idx       = r.idx;
      next_hdr_flags     = r.flags;
      next_hdr_offset    = r.offset;
      next_hdr_msg_bytes = r.msg_bytes;
      next_hdr_msg_pkts  = r.msg_pkts;
      next_hdr_len       = 11'(r.payload.size());
      source_wait("header", blocked);
      next_hdr_valid = 1'b0;
      if (blocked) begin
        source_busy = 0;
        source_abort = 1;
        return;
      end
      r.t_accept = $realtime;
      last_offer = $realtime;
      r.state    = accept_state();
      if (r.state == FORBIDDEN)
        dtx_dropped++;
      else
        dtx_pending.push_back(r);

      // beats back to back, the whole payload being buffered
      source_in_payload = 1;
      source_beats = 0;
      while (beat < beats) begin
        bit [63:0] word = 0;
        int        count = (r.payload.size() - 8 * beat >= 8) ? 8 : r.payload.size() - 8 * beat;
        for (int b = 0; b < count; b++)
          word[8*b +: 8] = r.payload[8*beat + b];
        next_pl_valid = 1'b1;
        next_pl_data  = word;
        next_pl_last  = beat == beats - 1;
        next_pl_bytes = 4'(count);
        source_wait("payload beat", blocked);
        if (blocked) begin
          source_abort = 1;
          break;
        end

        // the mover drops its frame at a core reset
        if (core_rst) begin
          next_pl_valid = 1'b0;
          while (core_rst || next_core_rst)
            tick();
          break;
        end
        beat++;
        source_beats = beat;
      end
      next_pl_valid = 1'b0;
      next_pl_last  = 1'b0;
      source_in_payload = 0;
      source_busy = 0;
    endtask

    task automatic tx_source_idle();
      while ((dtx_queue.size() != 0 || source_busy) && !source_abort)
        @(posedge core_clk);
    endtask

    // Push an entry for one cycle; with now set it goes onto the inputs at
    // the next posedge. An entry offered while cq_full is high is lost.
    task automatic cq_put(Entry e, output CqRec rec, input bit now = 0);
      while (cq_busy)
        tick();
      cq_busy = 1;
      if (!now)
        tick();
      next_cq_valid = 1'b1;
      next_cq_data  = e.to_queue();
      tick();
      next_cq_valid = 1'b0;
      rec = new;
      rec.e        = e;
      rec.seq      = cq_seq++;
      rec.refused  = cq_full;
      rec.t_accept = $realtime;
      last_offer   = $realtime;
      rec.state    = (cq_full || core_rst || tx_port_rst) ? FORBIDDEN : REQUIRED;
      if (cq_full)
        cq_refused++;
      cq_all.push_back(rec);
      if (rec.state != FORBIDDEN)
        cq_pending.push_back(rec);
      cq_busy = 0;
    endtask

    // push entries on consecutive cycles
    task automatic cq_burst(Entry entries[$]);
      while (cq_busy)
        tick();
      cq_busy = 1;
      tick();
      foreach (entries[i]) begin
        next_cq_valid = 1'b1;
        next_cq_data  = entries[i].to_queue();
        tick();
        cq_record(entries[i], cq_full);
      end
      next_cq_valid = 1'b0;
      cq_busy = 0;
    endtask

    // book an entry that was on the inputs during the last cycle
    function automatic void cq_record(Entry e, bit refused);
      CqRec rec = new;
      rec.e        = e;
      rec.seq      = cq_seq++;
      rec.refused  = refused;
      rec.t_accept = $realtime;
      last_offer   = $realtime;
      rec.state    = refused ? FORBIDDEN : REQUIRED;
      if (refused)
        cq_refused++;
      cq_all.push_back(rec);
      if (!refused)
        cq_pending.push_back(rec);
    endfunction

    // the testbench's step point, between two posedges
    task automatic tick();
      @(negedge core_clk);
    endtask

    // mark everything not yet on the wire as allowed to vanish
    function automatic void tx_reset_point();
      foreach (dtx_pending[i])
        dtx_pending[i].state = OPTIONAL;
      foreach (cq_pending[i])
        cq_pending[i].state = OPTIONAL;
    endfunction

    function automatic void check_data_frame(TxFrame frame, View v);
      bit [31:0] rpc = get32(v.transport, 4);
      bit [15:0] idx = get16(v.transport, 2);
      int        found = -1;
      TxReq      r;
      int        len;
      foreach (dtx_pending[i])
        if (dtx_pending[i].rpc == rpc && dtx_pending[i].idx == idx) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("data frame rpc %08h index %0d was never offered or was offered in reset",
                       rpc, idx));
        return;
      end
      for (int i = 0; i < found; i++)
        if (dtx_pending[i].state == REQUIRED)
          fail($sformatf("data frame rpc %08h index %0d skipped", dtx_pending[i].rpc,
                         dtx_pending[i].idx));
      r = dtx_pending[found];
      for (int i = 0; i <= found; i++)
        void'(dtx_pending.pop_front());
      frame.req = r;
      len = r.payload.size();
      if (v.dst_mac != r.mac)
        fail($sformatf("data frame %08h: destination MAC %012h", rpc, v.dst_mac));
      if (v.src_mac != LOCAL_MAC)
        fail($sformatf("data frame %08h: source MAC %012h", rpc, v.src_mac));
      if (v.ip_src != LOCAL_IP || v.ip_dst != {SUBNET[31:8], r.peer})
        fail($sformatf("data frame %08h: addresses %08h to %08h", rpc, v.ip_src, v.ip_dst));
      if (v.udp_dst != UDP_PORT)
        fail($sformatf("data frame %08h: UDP port %04h", rpc, v.udp_dst));
      if (v.ip_total != 16'(44 + len))
        fail($sformatf("data frame %08h: IPv4 total length %0d for %0d payload bytes", rpc,
                       v.ip_total, len));
      if (hex(v.transport, 16) != hex(data_header(r.flags, r.idx, r.rpc, r.offset, r.msg_bytes,
                                                  r.msg_pkts), 16))
        fail($sformatf("data frame %08h: transport header %s", rpc, hex(v.transport, 16)));
      if (v.payload != r.payload)
        fail($sformatf("data frame %08h: payload differs (%0d bytes, want %0d)", rpc,
                       v.payload.size(), len));
      if (v.length != ((62 + len < 64) ? 64 : 62 + len))
        fail($sformatf("data frame %08h: %0d bytes for %0d payload bytes", rpc, v.length, len));
    endfunction

    function automatic void check_ctrl_frame(TxFrame frame, View v);
      int       count = int'(get16(v.transport, 2));
      int       at = 0;
      bit [7:0] peer = v.ip_dst[7:0];
      bit       head_known = 1;
      bit       used [$];
      bytes_t   want = ctrl_header(16'(count));
      frame.peer = peer;
      if (hex(v.transport, 16) != hex(want, 16))
        fail($sformatf("control frame: transport header %s", hex(v.transport, 16)));
      if (count < 1 || count > 63)
        fail($sformatf("control frame with %0d entries", count));
      if (v.dst_mac != peer_mac(peer) || v.src_mac != LOCAL_MAC)
        fail($sformatf("control frame to peer %0d: MACs %012h from %012h", peer, v.dst_mac,
                       v.src_mac));
      if (v.ip_src != LOCAL_IP || v.ip_dst[31:8] != SUBNET[31:8] || v.udp_dst != UDP_PORT)
        fail($sformatf("control frame: addresses %08h to %08h port %04h", v.ip_src, v.ip_dst,
                       v.udp_dst));
      foreach (cq_pending[i]) begin
        used.push_back(0);
        if (cq_pending[i].state != REQUIRED)
          head_known = 0;
      end
      if (head_known && cq_pending.size() != 0 && cq_pending[0].e.peer != peer)
        fail($sformatf("control frame for peer %0d while the head entry is for peer %0d", peer,
                       cq_pending[0].e.peer));

      // each entry is the oldest unsent one of this peer
      for (int n = 0; n < count; n++) begin
        bytes_t got;
        int     size;
        int     match = -1;
        if (at >= v.payload.size()) begin
          fail($sformatf("control frame ends after %0d of %0d entries", n, count));
          return;
        end
        size = v.payload[at][0] ? 32 : 16;
        for (int b = 0; b < size && at + b < v.payload.size(); b++)
          got.push_back(v.payload[at + b]);
        at += size;
        foreach (cq_pending[i]) begin
          if (used[i] || cq_pending[i].e.peer != peer)
            continue;
          if (hex(cq_pending[i].e.to_wire(), 40) == hex(got, 40)) begin
            match = i;
            break;
          end
          if (cq_pending[i].state == REQUIRED) begin
            match = -2;
            break;
          end
          used[i] = 1;
        end
        if (match < 0) begin
          fail($sformatf("control frame to peer %0d, entry %0d (%s) is not the next queued entry",
                         peer, n, hex(got, 16)));
          return;
        end
        used[match] = 1;
        cq_pending[match].t_sent = frame.t_start;
        cq_pending[match].frame  = tx_log.size() - 1;
        frame.entries.push_back(cq_pending[match]);
      end
      if (at != v.payload.size())
        fail($sformatf("control frame: %0d bytes after the last entry", v.payload.size() - at));
      if (v.length != ((62 + at < 64) ? 64 : 62 + at))
        fail($sformatf("control frame: %0d bytes for %0d entry bytes", v.length, at));
      for (int i = cq_pending.size() - 1; i >= 0; i--)
        if (used[i])
          cq_pending.delete(i);
    endfunction

    function automatic void tx_frame_done(TxFrame frame);
      View   v = new;
      string why;
      int    start = 0;
      frame.preamble_ok = frame.raw.size() >= 8;
      for (int i = 0; i < 8 && i < frame.raw.size(); i++)
        if (frame.raw[i] != ((i == 7) ? 8'hD5 : 8'h55))
          frame.preamble_ok = 0;
      for (int i = 8; i < frame.raw.size(); i++)
        frame.data.push_back(frame.raw[i]);
      why = frame.preamble_ok ? v.decode(frame.data) : "bad preamble";
      if (frame.er && why == "")
        why = "TX_ER asserted";
      tx_log.push_back(frame);
      if (why != "") begin
        frame.kind  = 0;
        frame.error = why;
        if (frame.t_end >= cut_from && frame.t_end <= cut_to)
          cut_seen++;
        else
          fail($sformatf("bad frame on the wire (%s), %0d bytes: %s", why, frame.raw.size(),
                         hex(frame.data)));
        return;
      end
      if (frame.gap_before < 12)
        fail($sformatf("gap of %0d byte times before a frame", frame.gap_before));
      if (v.transport[0] == 8'h11) begin
        frame.kind = 1;
        check_data_frame(frame, v);
      end else if (v.transport[0] == 8'h21) begin
        frame.kind = 2;
        check_ctrl_frame(frame, v);
      end else begin
        frame.kind = 3;
        fail($sformatf("frame with transport type byte %02h", v.transport[0]));
      end
    endfunction

    // Wait for the wire to go quiet. While a required frame or entry is
    // still unsent the wait allows for a full data frame ahead of it.
    task automatic tx_settle(realtime quiet = 4000.0);
      tx_source_idle();
      forever begin
        realtime last = last_offer;
        bit      waiting = 0;
        @(posedge core_clk);
        if (tx_log.size() != 0 && tx_log[tx_log.size() - 1].t_end > last)
          last = tx_log[tx_log.size() - 1].t_end;
        foreach (dtx_pending[i])
          waiting |= dtx_pending[i].state == REQUIRED;
        foreach (cq_pending[i])
          waiting |= cq_pending[i].state == REQUIRED;
        if (tx_current == null && $realtime - last > (waiting ? 30000.0 : quiet))
          break;
      end
    endtask

    // every required frame and entry has been sent
    function automatic void tx_check_all_sent();
      foreach (dtx_pending[i])
        if (dtx_pending[i].state == REQUIRED)
          fail($sformatf("data frame rpc %08h index %0d never sent", dtx_pending[i].rpc,
                         dtx_pending[i].idx));
      foreach (cq_pending[i])
        if (cq_pending[i].state == REQUIRED)
          fail($sformatf("control entry %0d (%s) never sent", cq_pending[i].seq,
                         cq_pending[i].e.show()));
      dtx_pending.delete();
      cq_pending.delete();
    endfunction

    function automatic int count_kind(int kind, realtime from = 0.0);
      int n = 0;
      foreach (tx_log[i])
        if (tx_log[i].kind == kind && tx_log[i].t_start >= from)
          n++;
      return n;
    endfunction

    // power-up: device reset released in the specified order
    task automatic power_up();
      #100;
      tick();
      next_core_rst = 1'b0;
      next_rx_por_rst = 1'b0;
      repeat (200) @(posedge rx_clk);
      next_rx_rst = 1'b0;
      next_tx_port_rst = 1'b0;

      // the control queue clears itself in 512 cycles after a reset
      #3000;
      for (int i = 0; i < 600 && cq_full; i++)
        tick();
      if (cq_full)
        fail("cq_full still high 600 cycles after the resets ended");
      if (link_up !== 1'b1)
        fail("link_up low after power-up with link-up status on the pins");
    endtask

    function automatic bit known_test(string name);
      foreach (test_list[i])
        if (test_list[i] == name)
          return 1;
      return 0;
    endfunction

    `include "tb_port_tests.svh"
  endclass

  Bench bench = new;

  // ---------------------------------------------------------------
  // test selection
  initial begin
    automatic realtime limit = 20.0e6;
    automatic int seed = 1;
    void'($value$plusargs("SEED=%d", seed));
    void'($urandom(seed));
    if ($test$plusargs("LIST")) begin
      foreach (bench.test_list[i])
        $display("test %s", bench.test_list[i]);
    end else if (!bench.known_test(test_name)) begin
      $display("unknown test '%s'", test_name);
      $display("%s FAIL", test_name);
    end else begin
      $display("%s: start, seed %0d, rx_clk %0.0f ppm", test_name, seed, rx_ppm);
      fork
        begin
          bench.power_up();
          bench.run_test(test_name);
        end
        begin
          #(limit);
          fail($sformatf("time limit of %0.0f us reached", limit / 1000.0));
        end
      join_any
      if (errors == 0)
        $display("%s PASS", test_name);
      else
        $display("%s FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
