# Crossing and hold check top, LFE5U-85F-8BG381C

BANK 0 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# Clocks
LOCATE COMP "clk_a_pin" SITE "B11";
IOBUF PORT "clk_a_pin" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a_pin" 125 MHZ;
LOCATE COMP "clk_b_pin" SITE "A10";
IOBUF PORT "clk_b_pin" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b_pin" 100 MHZ;
LOCATE COMP "rst_n_pin" SITE "B5";
IOBUF PORT "rst_n_pin" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Data pins, bank 0
LOCATE COMP "data_in[0]" SITE "C11";
IOBUF PORT "data_in[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_in[1]" SITE "B10";
IOBUF PORT "data_in[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_in[2]" SITE "A9";
IOBUF PORT "data_in[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_in[3]" SITE "C10";
IOBUF PORT "data_in[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_in[4]" SITE "B9";
IOBUF PORT "data_in[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_in[5]" SITE "E8";
IOBUF PORT "data_in[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_in[6]" SITE "D8";
IOBUF PORT "data_in[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_in[7]" SITE "C8";
IOBUF PORT "data_in[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "write_in" SITE "B8";
IOBUF PORT "write_in" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[0]" SITE "A7";
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[1]" SITE "A8";
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[2]" SITE "A11";
IOBUF PORT "data_out[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[3]" SITE "E10";
IOBUF PORT "data_out[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[4]" SITE "D10";
IOBUF PORT "data_out[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[5]" SITE "C9";
IOBUF PORT "data_out[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[6]" SITE "E9";
IOBUF PORT "data_out[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[7]" SITE "E6";
IOBUF PORT "data_out[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "flag_out" SITE "D6";
IOBUF PORT "flag_out" IO_TYPE=LVCMOS25;
LOCATE COMP "chain_out[0]" SITE "E7";
IOBUF PORT "chain_out[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "chain_out[1]" SITE "D7";
IOBUF PORT "chain_out[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "chain_out[2]" SITE "C6";
IOBUF PORT "chain_out[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "chain_out[3]" SITE "C7";
IOBUF PORT "chain_out[3]" IO_TYPE=LVCMOS25;
