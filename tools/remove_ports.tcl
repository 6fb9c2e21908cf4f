lassign $argv netlist copy
set ports [lrange $argv 2 end]
set text [read [open $netlist]]

foreach port $ports {
  regsub "\\(\\s*$port\\s*,\\s*" $text "(" text
  regsub "\\s*,\\s*$port\\s*\\)" $text ")" text
  regsub "(\\(\[^;\]*?),\\s*$port\\s*," $text "\\1," text
  regsub -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text
}

set out [open $copy w]
puts -nonewline $out $text
close $out
