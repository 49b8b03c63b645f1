# Endpoints under each timing exception of the top, for one mode, on a placed or routed database.
# A probe for comparing two layouts: it lists the setup endpoints of paths from rst_n and of the paths
# between clk and hclk, one line each, and a count for each. It judges nothing.
# usage: DB=build/flow_top/place.odb TILE_VIEWS=build/flow_tile/views SDC=constraints/mlsd_top.shift.sdc \
#          openroad -no_init -no_splash -threads 2 -exit scripts/excepted_endpoints.tcl

foreach name {DB TILE_VIEWS SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "excepted_endpoints: set $name to an existing path"
  }
}
read_db $::env(DB)
source flow/common/asap7_libraries.tcl
read_liberty -corner ss $::env(TILE_VIEWS)/mlsd_tile_ss.lib
read_liberty -corner ff $::env(TILE_VIEWS)/mlsd_tile_ff.lib
read_sdc $::env(SDC)

proc list_endpoints {tag args} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  set names {}
  foreach path $paths { lappend names [get_full_name [get_property $path endpoint]] }
  set names [lsort -unique $names]
  foreach name $names { puts "END $tag $name" }
  puts "COUNT $tag [llength $names]"
}
list_endpoints rst_n -from [get_ports rst_n]
list_endpoints clk_hclk -from [get_clocks clk] -to [get_clocks hclk]
list_endpoints hclk_clk -from [get_clocks hclk] -to [get_clocks clk]
