# One Gray bit without its bound

# Drop the bound on the first stage of read-pointer bit 1
set_false_path -to [get_pins -hierarchical {*g_read_sync?1?.u_sync.sync_stage1*/D}]
