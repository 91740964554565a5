# Wrapper pins of the controller timing run

# clk125 with a third of margin, entering on a PCLK pin of bank 7
FREQUENCY PORT "clk" 167 MHZ;
LOCATE COMP "clk" SITE "K4";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;

# reset and the stimulus and sense pins of the wrapper
LOCATE COMP "rst" SITE "D2";
IOBUF PORT "rst" IO_TYPE=LVCMOS25;
LOCATE COMP "stim" SITE "E1";
IOBUF PORT "stim" IO_TYPE=LVCMOS25;
LOCATE COMP "sense" SITE "D3";
IOBUF PORT "sense" IO_TYPE=LVCMOS25;
