# Scan input of one dir_bank flop left unconnected
/\\u_issue\/b1_read_macro\[2\]\$_SDFF_PN0_ /,/\.SI(/s/\.SI([^)]*)/.SI()/
