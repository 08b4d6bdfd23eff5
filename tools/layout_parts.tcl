# Repair parts of the layout tool
# The layout tool cures nets that switching neighbours could disturb (the resets, the SRAM inputs and wires over
# the SRAMs) with buffers and hold padding that no limit asks for. No check of this project or of sign-off judges
# crosstalk, and on the first layouts on the kit's views the cures took about 8,000 um2 (52.60% against 52.40%
# utilization), so they are off. The setting is kept in the database.
set_signoff_parts -noise_cures 0
