// ==========================================================================
// sds_defines.svh : build-time defaults of the streamer
// ==========================================================================

`ifndef SDS_DEFINES_SVH
`define SDS_DEFINES_SVH

// Slices buffered per pin, counting the shift register (2 or 3)
`ifndef SDS_SLICE_DEPTH
`define SDS_SLICE_DEPTH 2
`endif

`endif
