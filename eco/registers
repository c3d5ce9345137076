# =============================================================================
# registers
# Registers whose next state the RTL patch changes
# =============================================================================

# Quad handshake and write of the input packer
u_input_packer\.quad_ready
u_input_packer\.fill_write

# Filling buffer of the layer sequencer
u_layer_sequencer\.state_of\[[0-9]+\]
u_layer_sequencer\.fill_select\[[0-9]+\]
