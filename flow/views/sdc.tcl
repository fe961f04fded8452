source $::env(FLOW_DIR)/views/corner.tcl
set mode $::env(MODE)
file mkdir $::env(VIEWS_DIR)/sdc

suppress_message STA 1212
read_view_corner typ
read_db $::env(FINAL_DIR)/rockjumper.odb
read_mode $mode
write_sdc -no_timestamp -digits 6 $::env(VIEWS_DIR)/sdc/rockjumper_$mode.sdc
puts "SDC DONE $mode"
