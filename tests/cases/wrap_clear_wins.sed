s/error_wrap <= counter_wrap | (error_wrap & ~clear_wrap);/error_wrap <= (counter_wrap | error_wrap) \& ~clear_wrap;/
