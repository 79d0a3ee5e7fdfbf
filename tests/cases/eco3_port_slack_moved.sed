s/^\(slack slot_strobe setup clk\) .*/\1 0.100000/
