# M8 and M9 resistance
# The platform gives these layers none, which stops the drop analysis where the grid uses them.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
