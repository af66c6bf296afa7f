# Late paths by register, with the time that logic, wire and skew take, for the run record
report_failing_paths -format tsv -slack_max 0.1 -max_count 200 -file $::build/place/reports/failing_paths.tsv
