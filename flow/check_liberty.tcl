# Liberty view check

set top $::env(VIEW_TOP)
set failed 0

# Load each view and count its cell's pins
# Each view's library is named after its file.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
    set cells [get_lib_cells -quiet [file rootname [file tail $lib]]/$top]
    if {[llength $cells] != 1} {
        puts "views: FAIL $lib has no cell $top"
        set failed 1
        continue
    }
    set pins [get_lib_pins -of_objects $cells]
    puts "views: $lib loads, cell $top with [llength $pins] pins"
}
if {$failed} {
    exit 1
}
