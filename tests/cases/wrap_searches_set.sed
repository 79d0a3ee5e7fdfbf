s/assign counter_wrap = (inc_dropped_strobe/assign counter_wrap = (inc_searches \& (\&counter_value[0])) | (inc_dropped_strobe/
