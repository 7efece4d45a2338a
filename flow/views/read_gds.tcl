gds readonly true
gds rescale false
gds read $::env(GDS)
puts "VIEWS_GDS top [cellname list top]"
set children [cellname list children $::env(TOP)]
puts "VIEWS_GDS children [lsort $children]"
puts "VIEWS_GDS cells [llength [cellname list allcells]]"
puts "VIEWS_GDS done"
quit -noprompt
