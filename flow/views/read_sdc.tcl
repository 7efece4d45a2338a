foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)

puts "VIEWS_SDC reading $::env(SDC)"
read_sdc $::env(SDC)
puts "VIEWS_SDC read"

puts "VIEWS_SDC clocks [llength [all_clocks]]"
write_sdc -no_timestamp $::env(ROUND_TRIP)
puts "VIEWS_SDC done"
