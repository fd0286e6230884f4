# ------------------------------------------------------------------------------
# rate_picture.tcl
# Lane after the rate ECO with its cells marked
# ------------------------------------------------------------------------------

# Marking needs the GUI, which runs offscreen, so the script ends itself
# and make bounds its time.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# ECO cells
set handle [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set block [ord::get_db_block]
foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
        puts "ERROR: no instance $name"
        exit 1
    }
    gui::highlight_inst $name 0
}
puts "marked [llength $names] cells"

# The split register that the spares load, in a second colour
set context 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {split*DFF*} $name] && ![string match {split_*} $name]} {
        gui::highlight_inst $name 1
        incr context
    }
}
puts "marked $context split registers"

save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) -display_option {Layers/* false} \
    -display_option {Instances/* true} $::env(PICTURE_PNG)
exit
