# Run parasitics-1, first session: run from the project root as
#   ODB=<placed database> OUT=<folder> openroad -no_init -exit runs/parasitics-1/write_spef.tcl
# (route-17's 4_place.odb). Writes the placement estimates with the signal wire RC tripled as SPEF.
# Session 1: placement estimates with wire RC tripled, written as SPEF
read_db $::env(ODB)
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/parasitics.tcl
set ::REVISION eco
read_sdc constraints/bodhran_mow.sdc
set_wire_rc -signal -resistance [expr 3*2.25834e-02] -capacitance [expr 3*2.21664e-01]
estimate_parasitics -placement -spef_file $::env(OUT)/tripled.spef
puts "written"
