# ==============================================================================
# registers.txt
# Registers that the white-level patch adds or changes
# ==============================================================================

# WHITE, shadow and active copies
configuration.shadow_white[*
configuration.active_white[*

# Data register of the clipped delay stage
output_port.delay[2].data[*
