# Meionite-IEX common environment

# derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register-file macro by 10%, because its only Liberty is typical. The macro is linked only where a
# cluster is (the cluster itself and flat timing of the top), so the derate follows its library.
set regfile_cell [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile_cell]} {
    set_timing_derate -early -cell_delay 0.90 $regfile_cell
    set_timing_derate -late -cell_delay 1.10 $regfile_cell
}

# drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
