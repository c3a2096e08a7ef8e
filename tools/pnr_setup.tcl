# Router settings beyond OpenROAD's commands, for the top's routing stage and, kept in the database, the stages after

# crosstalk cures off
# No limit of the specification asks for them. In the repair on global routes they put about 14,000 buffers on the
# nets into and over the banks (messages RSZ-9972 and RSZ-9976), at about a third of the repeater spacing that the
# wires' RC calls for, and setup repair then took 4,800 of them out again. Placement keeps them: turned off from there
# on, the spine's long nets lost 7,800 repeaters and setup at placement fell from +39 to -48 ps.
set_signoff_parts -noise_cures 0
