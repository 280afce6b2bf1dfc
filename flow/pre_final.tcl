# Final report preparation

# Set the M8 and M9 resistance
# The platform leaves both at zero, and the drop analysis stops on it (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
