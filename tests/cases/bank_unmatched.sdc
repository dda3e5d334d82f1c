# Bank constraints with a false path on a port the bank does not have
source [file join [file dirname [info script]] ../../constraints/dfu_bank/func.sdc]

# Deliberately names no port of the bank
set_false_path -from [get_ports fill_valid]
