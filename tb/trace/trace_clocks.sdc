# Each clock a third above its operating frequency
create_clock -period 13.889 -name clk_engine [get_ports clk_engine]
create_clock -period 7.500 -name clk_sdram [get_ports clk_sdram]
create_clock -period 12.500 -name clk_usb [get_ports clk_usb]
