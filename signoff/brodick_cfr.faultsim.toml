# Fault simulator: its self-test must fail once fault injection is gone
[[fault]]
name = "faultsim_without_injection"
patch = "tests/faults/faultsim_no_injection.patch"
command = "make faultsim-selftest"
says = "FAULTSIM SELFTEST FAIL"

# Grading a pattern file again: an applied pattern read with every bit inverted
[[fault]]
name = "faultsim_apply_inverted"
patch = "tests/faults/faultsim_apply_inverted.patch"
command = "make faultsim-selftest"
says = "FAULTSIM SELFTEST FAIL"

# A fault that test generation gave up on dropped from later patterns
[[fault]]
name = "faultsim_aborted_dropped"
patch = "tests/faults/faultsim_aborted_dropped.patch"
command = "make faultsim-selftest"
says = "FAULTSIM SELFTEST FAIL"
