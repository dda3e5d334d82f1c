# Repair settings of a level with hardened blocks, in the layout tool's own terms

# The layout tool's repair buffers every wire into or over a hardened block
# against coupling from its neighbours, which no limit of the specification
# or of sign-off asks for. At the top that put 18,000 buffers on the global
# routes and the routes overflowed, so those cures are off. The setting is
# kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# Logic stays as the flow writes it. The top's response OR is split into a
# chain through the channels before placement, and repair would fold it
# back into four-input gates that draw every bank's bus over the banks
# above it.
set_opt_config -keep_logic 1
