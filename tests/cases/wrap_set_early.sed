s/(inc_dropped_strobe & (&counter_value\[3\]))/(inc_dropped_strobe \& (\&counter_value[3][15:1]))/
