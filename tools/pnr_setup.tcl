# Router settings beyond OpenROAD's commands, for the top's layout stages (PNR_SETUP in tools/tools.mk)

# crosstalk cures off
# No limit of the specification asks for them. On the top they put about 14,000 buffers on the nets into and over
# the banks in the repair on global routes (messages RSZ-9972 and RSZ-9976), at about a third of the repeater spacing
# that the wires' RC calls for, and setup repair then took 4,800 of them out again.
set_signoff_parts -noise_cures 0
