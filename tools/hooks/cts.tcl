# -----------------------------------------------------------------------------
# cts.tcl : laypnr report of where late paths lose time
# -----------------------------------------------------------------------------

report_failing_paths -format tsv -max_count 200 -file $stage_out/failing_paths.tsv
