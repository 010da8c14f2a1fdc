# A fast timing view written from the database after the clock tree, with estimated wires, as an early
# hand-off would deliver it. view-check-fault expects the view check to refuse it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $::env(PLANT_FROM)

foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(PLANT_SDC)
write_timing_model -library_name eyre_ddce_func_fast $::env(PLANTED_LIB)
