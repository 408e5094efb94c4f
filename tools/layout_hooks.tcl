# LAYOUT TOOL SETTINGS
# The flow's setup sources this file in every stage.

# Repairs buffer for slew, load, fanout and timing alone. The tool would also cure nets against
# crosstalk, which no limit of the specification asks for.
set_signoff_parts -noise_cures 0

# Worst path of each register that misses, by stage, to see whether logic, wire or skew is at fault.
proc ::tool::report_misses {file} {
  report_failing_paths -format tsv -file $file
}
