# ---------------------------------------------------------------------------
# signoff_order_unchained.sed
# The top's sign-off run no longer waits for its partitions' runs
# ---------------------------------------------------------------------------
s/ \$(if \$(filter top,\$(1)),\$\$(lane_signoff_dir)\/report.json \$\$(tracker_signoff_dir)\/report.json)//
