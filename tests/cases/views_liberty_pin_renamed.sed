s/^    pin("result_valid") {$/    pin("result_valid_q") {/
