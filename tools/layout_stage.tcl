# Router timing aim for each stage

# Estimate and extract wires by the PDK's slow-corner rules, which sign-off
# extracts with, and let repairs aim at sign-off's reading of the paths. Sign-off
# times by the libraries' tables with the constraints' derates, so the aim is
# the plain one. The default aim adds crosstalk, a 1.15 share on late data and
# growing port delays, and read base layout 9 1.5 ns worse than sign-off.
set_extraction_rules_file -flow $::env(EVB_EXTRACTION_RULES)
set_signoff_aim -plain
