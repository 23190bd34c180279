# Metal-only ECO 2 (release 1.5): the stage's settings on release 1.4's
# final layout. Every other setting is the spare level's.

# the change as spare cells
METAL_MAPPING = eco/irq_ack/spares.txt

# the spare level's logic reach: beyond it, a listed stand-in that lies
# nearer takes a function's place
METAL_LOGIC_REACH = 20
