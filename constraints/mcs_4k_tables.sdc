# the table copies' 256x256 macros take the RAM derates of mcs_clocks.sdc, which names only the base's macros
set table_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.67 -cell_delay $table_cells
set_timing_derate -late 1.55 -cell_delay $table_cells
set_timing_derate -late 1.65 -cell_check $table_cells
set_timing_derate -early 1.63 -cell_check $table_cells
