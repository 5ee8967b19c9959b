# NLF Liberty with the clock gates open

# Read each library, those with clock gates from a copy in folder
# A clock gate held open by SE or ENA passes no rising edge in OpenSTA: the condition of its falling-only arc is then
# true, which disables the unconditional arc that carries the rise, and every register behind the gate goes
# untimed. The copy drops that condition, as sign-off does, so that the shift mode's scan_en at 1 clocks every
# register. A library whose gates lack the condition stops the session, since the kit then differs from the one
# this was written for.
proc read_open_gates_liberty {libs folder} {
    file mkdir $folder
    foreach lib $libs {
        set file [open $lib rb]
        if {[string match *.gz $lib]} { zlib push gunzip $file }
        set text [read $file]
        close $file
        set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
        if {!$gates} {
            read_liberty $lib
            continue
        }
        set pattern {(timing_type\s*:\s*combinational_fall;\s*\n)\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n}
        set count [regsub -all $pattern $text {\1} text]
        if {$count != $gates} {
            error "views_liberty: $lib has $gates clock gates and $count open-gate conditions on falling arcs"
        }
        set copy [file join $folder [file tail [regsub {\.gz$} $lib ""]]]
        set temporary $copy.[pid]
        set file [open $temporary w]
        puts -nonewline $file $text
        close $file
        file rename -force $temporary $copy
        read_liberty $copy
        puts "views_liberty: [file tail $lib] read with $gates clock gates open"
    }
}
