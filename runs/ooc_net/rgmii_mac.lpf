# RGMII pins of the MAC timing run, port 0 in bank 7
LOCATE COMP "rxc" SITE "K4";
LOCATE COMP "rx_ctl" SITE "D4";
LOCATE COMP "rxd[0]" SITE "D3";
LOCATE COMP "rxd[1]" SITE "B1";
LOCATE COMP "rxd[2]" SITE "B3";
LOCATE COMP "rxd[3]" SITE "D2";
LOCATE COMP "txc" SITE "E1";
LOCATE COMP "tx_ctl" SITE "E3";
LOCATE COMP "txd[0]" SITE "D1";
LOCATE COMP "txd[1]" SITE "F2";
LOCATE COMP "txd[2]" SITE "F1";
LOCATE COMP "txd[3]" SITE "E4";
IOBUF PORT "rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "txc" IO_TYPE=LVCMOS25;
IOBUF PORT "tx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "txd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "txd[3]" IO_TYPE=LVCMOS25;

# Fabric side of the MAC, placed only so that every port has a pin
LOCATE COMP "clk125" SITE "H2";
LOCATE COMP "rst" SITE "J1";
LOCATE COMP "a_valid" SITE "L3";
LOCATE COMP "a_ready" SITE "L2";
LOCATE COMP "a_last" SITE "M1";
LOCATE COMP "b_valid" SITE "K1";
LOCATE COMP "b_ready" SITE "L1";
LOCATE COMP "b_last" SITE "N1";
LOCATE COMP "rx_valid" SITE "N3";
LOCATE COMP "rx_ready" SITE "M3";
LOCATE COMP "rx_last" SITE "P4";
LOCATE COMP "rx_rst_req" SITE "P5";
LOCATE COMP "cnt_tx_frames" SITE "P6";
LOCATE COMP "cnt_rx_frames" SITE "N4";
LOCATE COMP "cnt_fcs_errors" SITE "R4";
LOCATE COMP "cnt_len_errors" SITE "T5";
LOCATE COMP "cnt_overflows" SITE "R6";
LOCATE COMP "a_data[0]" SITE "T4";
LOCATE COMP "a_data[1]" SITE "V4";
LOCATE COMP "a_data[2]" SITE "U5";
LOCATE COMP "a_data[3]" SITE "U6";
LOCATE COMP "a_data[4]" SITE "U4";
LOCATE COMP "a_data[5]" SITE "W4";
LOCATE COMP "a_data[6]" SITE "V6";
LOCATE COMP "a_data[7]" SITE "W5";
LOCATE COMP "b_data[0]" SITE "W6";
LOCATE COMP "b_data[1]" SITE "T3";
LOCATE COMP "b_data[2]" SITE "U3";
LOCATE COMP "b_data[3]" SITE "R3";
LOCATE COMP "b_data[4]" SITE "P3";
LOCATE COMP "b_data[5]" SITE "P2";
LOCATE COMP "b_data[6]" SITE "P1";
LOCATE COMP "b_data[7]" SITE "T2";
LOCATE COMP "rx_data[0]" SITE "R1";
LOCATE COMP "rx_data[1]" SITE "V1";
LOCATE COMP "rx_data[2]" SITE "U2";
LOCATE COMP "rx_data[3]" SITE "U1";
LOCATE COMP "rx_data[4]" SITE "T1";
LOCATE COMP "rx_data[5]" SITE "V3";
LOCATE COMP "rx_data[6]" SITE "W1";
LOCATE COMP "rx_data[7]" SITE "J26";
