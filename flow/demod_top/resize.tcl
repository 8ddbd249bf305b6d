# TEST CONTROLS FREE FOR REPAIR
# The mode's case analysis holds scan_en and test_mode constant, and the
# resizer then leaves their nets as they are: scan_en alone drives every scan
# flop. Releasing them here lets repair_design build their buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]
