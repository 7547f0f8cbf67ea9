# Fault simulator: its self-test must fail once fault injection is gone
[[fault]]
name = "faultsim_without_injection"
patch = "tests/faults/faultsim_no_injection.patch"
command = "make faultsim-selftest"
says = "FAULTSIM SELFTEST FAIL"
