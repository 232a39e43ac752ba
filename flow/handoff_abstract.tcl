# LEF abstract of the final layout
# Every layer that the block uses is blocked over the whole die, as the
# integration notes promise the chip, so only the pins stay open.

foreach name {LAYOUT ABSTRACT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}

read_db $::env(LAYOUT)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
