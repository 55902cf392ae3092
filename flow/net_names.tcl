# Net names that equal an instance name
# A SPEF reader takes NAME:N for pin N of instance NAME, so a net named after
# an instance loses its internal nodes. Such nets get a "_net" suffix. Both
# the extraction and the ECO session rename before they read anything, so
# the SPEF and the database agree.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"
