# hold buffers worth 15% of the standard-cell area, named as flow/eco.tcl's insert_buffer names the buffers
# that it puts ahead of the endpoints left by the hold repair
set hold_prefix eco_hold_
set hold_cell BUFx2_ASAP7_75t_R
source [file join [file dirname [info script]] cell_share_hold_buffers.tcl]
