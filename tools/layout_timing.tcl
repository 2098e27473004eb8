# Timing hook of every stage
# The router's repairs also buffer nets against crosstalk, at block inputs and over blocks,
# which no limit of this design asks for; at a top they took thousands of buffers.
set_signoff_parts -noise_cures 0
