foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc constraints/$::env(MODE).sdc

# the clock tree is built
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUTPUT)
puts "VIEWS done"
