# Routing ECO and clock trim settings

# Side of the square around each routing fault whose nets are routed again
# (um). The router can stop at a pin without an access point (DRT-1231) far
# from the window (eco-2), so a second attempt reroutes every signal net along
# its guides.
export ATKA_ECO_WINDOW = 10

# The specification's limit on the distance between the two trees' mean
# insertion delays (ps)
export ATKA_BALANCE_LIMIT = 10

# Hold trim after the clock trim (flow/hold_trim.tcl), in ps on the extracted
# parasitics: the hold slack to reach at both corners, the setup slack that a
# cell's output must have before it moves to a slower flavour, and the setup
# slack below which a move is undone
export ATKA_HOLD_TARGET = 8
export ATKA_HOLD_SETUP_ROOM = 30
export ATKA_HOLD_SETUP_FLOOR = 5

# Slew repair after the routing ECO (flow/slew_repair.tcl): the most loads
# that one new buffer takes from a net with a load over its slew limit, and
# the buffer. Each group of 24 loads of the transpose's select nets has about
# 22 fF of pins.
export ATKA_SLEW_GROUP = 24
export ATKA_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
