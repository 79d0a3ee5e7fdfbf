s/^Clock insertion: clk \([0-9]*\)\.\([0-9]*\) ns at typ$/Clock insertion: clk \1.9\2 ns at typ/
