# insert_buffer gives the trunk's nets their buffers' names, and a parasitics reader then takes a
# node of such a net for a pin of the buffer, so these nets get a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 930 "$renamed nets renamed apart from their drivers"
