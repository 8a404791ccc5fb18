// Reorder window: open patches a slice tracks (32 to 96)
`ifndef SORTER_CONFIG_VH
`define SORTER_CONFIG_VH
`define SORTER_REORDER_WINDOW 32
`endif
