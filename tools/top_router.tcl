# NOISE CURES
# The router's repair also buffers nets against crosstalk, by an aim of its own that no limit of
# the constraints or of sign-off asks for. At the top it put 10,068 buffers into 8,751 nets at
# global route, so it is turned off. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
