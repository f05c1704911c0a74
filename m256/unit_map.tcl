# ============================================================================
# unit_map.tcl
# Placement picture by unit of the memory derivative
# ============================================================================
# Release 1.0's unit map, with the wrappers' prefixes tried before the ring
# control's and the tone RAM's wrapper under its own name.
source m256/derive.tcl
run_derived flow/unit_map.tcl {
    {    u_stream_in 9 u_ring 9 u_canceller 9 u_stream_out 9
    u_ring_bank 10 u_tone_ant 10 u_delay_profile 10}
    {    u_ring_bank 10 u_tone 10 u_delay_profile 10
    u_stream_in 9 u_ring 9 u_canceller 9 u_stream_out 9}
}
