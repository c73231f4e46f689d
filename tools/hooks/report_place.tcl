# the worst late path of every register, port or bus that misses, with the share of logic, wire and skew
report_failing_paths -format tsv -max_count 300 -file $::out_dir/place.failing.tsv
