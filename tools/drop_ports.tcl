# ============================================================================
# drop_ports.tcl              output ports taken off a netlist copy
# ============================================================================
#
# Usage: tclsh drop_ports.tcl IN.v OUT.v PORT...
#
# The equivalence check compares the netlist with a reference that lacks the
# scan outputs. Each named port leaves the port list and becomes a plain
# wire, so the cells that drive it stay legal Verilog.

lassign $argv input output
set ports [lrange $argv 2 end]

set channel [open $input]
set text [read $channel]
close $channel

foreach port $ports {
    set before $text
    regsub -all "(\\n\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text
    if {$text eq $before} {
        puts stderr "drop_ports: no output $port in $input"
        exit 1
    }
    regsub "(module\\s+\\S+\\s*\\(\[^;\]*?)\\m$port\\M\\s*,?" $text {\1} text
    regsub "(module\\s+\\S+\\s*\\(\[^;\]*?),(\\s*\\);)" $text {\1\2} text
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
