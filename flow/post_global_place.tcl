# NLF steps after global placement

# Stitch the scan chains before the spare cells exist, so that no spare flop joins a chain
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
