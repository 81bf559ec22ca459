// Havelock shared record layouts
`ifndef HV_DEFS_VH
`define HV_DEFS_VH

// event record, parser to core
`define HV_EV_W          216
`define HV_EV_KIND       2:0
`define HV_EV_PORT       4:3
`define HV_EV_PEER       12:5
`define HV_EV_FLAGS      20:13
`define HV_EV_RPC        52:21
`define HV_EV_IDX        68:53
`define HV_EV_OFFSET     92:69
`define HV_EV_MSG_BYTES  116:93
`define HV_EV_MSG_PKTS   132:117
`define HV_EV_PAYLEN     143:133
`define HV_EV_HANDLE     152:144
`define HV_EV_ACK_BASE   68:53
`define HV_EV_ACK_GRANT  84:69
`define HV_EV_ACK_BITMAP 212:85
`define HV_KIND_DATA     3'd1
`define HV_KIND_ACK      3'd2

// transport header flags
`define HV_FLAG_ACK_REQ  0
`define HV_FLAG_RETX     1

// acknowledgment entry flags
`define HV_ACKF_BITMAP   0
`define HV_ACKF_ABORT    1
`define HV_ACKF_DONE     2

// control-queue entry, inbound engine to control builder
`define HV_CQ_W          208
`define HV_CQ_PEER       7:0
`define HV_CQ_FLAGS      15:8
`define HV_CQ_RPC        47:16
`define HV_CQ_BASE       63:48
`define HV_CQ_GRANT      79:64
`define HV_CQ_BITMAP     207:80

// placement command, inbound engine to payload mover
`define HV_PL_W          96
`define HV_PL_PLACE      0
`define HV_PL_PORT       2:1
`define HV_PL_HANDLE     11:3
`define HV_PL_LEN        22:12
`define HV_PL_OFFSET     46:23
`define HV_PL_BUF        62:47
`define HV_PL_SLOT       78:63

// completion record, engines to host queue engines
`define HV_CM_W          128
`define HV_CM_KIND       1:0
`define HV_CM_QUEUE      4:2
`define HV_CM_PEER       12:5
`define HV_CM_RPC        44:13
`define HV_CM_MSG_BYTES  68:45
`define HV_CM_BUF        84:69
`define HV_CM_SEQ        100:85
`define HV_CM_RX_DONE    2'd0
`define HV_CM_TX_DONE    2'd1
`define HV_CM_RX_ERR     2'd2
`define HV_CM_TX_ERR     2'd3

// inbound engine event, lookup to inbound engine
`define HV_IE_W          216
`define HV_IE_KIND       2:0
`define HV_IE_SLOT       13:3
`define HV_IE_PORT       15:14
`define HV_IE_ACK_PORT   17:16
`define HV_IE_PEER       25:18
`define HV_IE_FLAGS      33:26
`define HV_IE_RPC        65:34
`define HV_IE_IDX        81:66
`define HV_IE_PAYLEN     92:82
`define HV_IE_HANDLE     101:93
`define HV_IE_MSG_PKTS   117:102
`define HV_IE_MSG_BYTES  141:118
`define HV_IE_BUF        157:142
`define HV_IE_QUEUE      160:158
`define HV_IE_FINAL      176:161
`define HV_IE_GEN        184:177
`define HV_IE_ABORTED    185
`define HV_IE_REJECT     186
`define HV_IE_OFFSET     210:187
`define HV_IE_DATA        3'd1
`define HV_IE_INSERT      3'd2
`define HV_IE_INSERT_DATA 3'd3
`define HV_IE_GRANT       3'd4
`define HV_IE_TIMER       3'd5
`define HV_IE_DONE_HIT    3'd6
`define HV_IE_NO_SLOT     3'd7

// device constants
`define HV_MSS           11'd1456
`define HV_SLOTS         2048
`define HV_WINDOW        128

`endif
