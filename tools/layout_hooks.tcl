# LAYOUT TOOL SETTINGS
# The flow's setup sources this file in every stage. Procedures in ::tool are called by the stages
# through tool_step, and a stage runs without them on another tool.

# Repairs buffer for slew, load, fanout and timing alone. The tool would also cure nets against
# crosstalk, which no limit of the specification asks for.
set_signoff_parts -noise_cures 0

# Every port keeps its own buffer, which the sign-off's electrical check asks for. The tool's
# repairs would otherwise take out a port buffer that costs time.
set_opt_config -keep_port_buffers 1

# CLOCK TREE
# The tree builder's skew limit keeps the port registers within the sign-off's 5% of the period
# around the mean arrival.
proc ::tool::tree_options {} {
  return {-max_skew 30}
}

# REPORTS
# Worst path of each register that misses, to see whether logic, wire or skew is at fault.
proc ::tool::report_misses {file} {
  report_failing_paths -format tsv -file $file
}
