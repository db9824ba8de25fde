# Failing paths by cause

report_failing_paths -format tsv -max_count 500 -file $reports/$stage.failing.tsv
