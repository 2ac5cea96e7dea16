# Output port removal for equivalence

lassign $argv source_file port target_file
puts "Removing output $port from $source_file"

set channel [open $source_file r]
set text [read $channel]
close $channel

# Drop the port from the module header
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
if {![regexp [format {[\s,(]%s[\s,)]} $port] $header]} {
    puts stderr "Error: $port is not in the port list of $source_file"
    exit 1
}
if {![regsub [format {,\s*%s(?=\s*[,)])} $port] $header {} header]} {
    regsub [format {\(\s*%s\s*,} $port] $header "(" header
}
set text "$header[string range $text [expr {$header_end + 1}] end]"

# Keep the port's net as an internal wire
set declaration [format {^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)} $port]
if {[regsub -line $declaration $text {\1wire\2} text] != 1} {
    puts stderr "Error: no single output declaration of $port in $source_file"
    exit 1
}

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "Wrote $target_file"
