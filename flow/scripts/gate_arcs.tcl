# Clock gates in shift mode
# Once SE or ENA is held at 1, the kit's gate meets the condition of its
# fall-only arc (ENA + !ENA * SE), and OpenSTA then drops the plain arc, the
# only one that passes a rising edge, so the registers behind every gate go
# untimed in shift mode. A session in shift mode reads copies of the
# sequential libraries without that condition, written to a folder of the
# build. The plain arc then carries the rise as in functional mode.

# The copy of one library, or an error when it has no such arc
proc liberty_with_open_gates {library folder} {
    set file [open $library]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        error "no conditional clock gate arc to open in $library"
    }
    file mkdir $folder
    set copy $folder/[file tail $library]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}
