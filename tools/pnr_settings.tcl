# Settings of laypnr's own, sourced by the layout flow after each stage reads its database
# laypnr's repairs buffer nets against crosstalk (resets, inputs of blocks and wires over hardened
# blocks), which no limit of this design asks for; on the top of d88ecdb that added 11,255 buffers at
# global route. Only the noise cures are turned off: slew, load, fanout and timing repair stay.
set_signoff_parts -noise_cures 0
