# Settings of laypnr's own, kept in the database from the floorplan on

# laypnr buffers reset nets against crosstalk by default, which no limit
# asks for and which turns the reset trees into chains of repeaters.
set_signoff_parts -noise_cures 0
