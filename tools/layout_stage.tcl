# Router timing aim for each stage

# Estimate and extract wires by the PDK's slow-corner rules, which sign-off
# extracts with, and let repairs aim at sign-off's reading of the paths
set_extraction_rules_file -flow $::env(EVB_EXTRACTION_RULES)
set_signoff_aim
