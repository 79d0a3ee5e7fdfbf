s/\([ (.]\)result_valid\([ ,;)]\)/\1result_valid_q\2/g
s/\([ (.]\)result_valid$/\1result_valid_q/
