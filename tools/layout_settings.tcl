# Router settings kept in the database from the floorplan on

# The repairs' cures for nets that neighbours may disturb (nets into partitions and SRAMs, and wires
# over them) put 20,232 buffers into the top after global routing and overflowed it. No limit of the
# specification asks for them, so they are off.
set_signoff_parts -noise_cures 0
