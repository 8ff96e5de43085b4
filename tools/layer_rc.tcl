# wire estimates from the platform's extraction rules
# The router's own estimate then follows extraction: the top's deep gated clock branches came within 4 ps of it, against
# 93 ps late with the platform's layer values. The rules stay in force when the platform's scripts set layer values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
