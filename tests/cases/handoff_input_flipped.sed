# ahb_hwrite an output in the model, an input in the netlist
/pin("ahb_hwrite")/,/direction/s/direction : input;/direction : output;/
