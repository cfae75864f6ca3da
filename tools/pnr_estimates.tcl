# Wire estimates of the router follow the kit's extraction rules.
set_extraction_rules_file $rcx_rules
