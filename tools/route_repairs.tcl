# Repair settings of the top from global route on

# Crosstalk buffering off
# Without a sign-off aim the tool still buffers nets into and over hardened blocks against
# crosstalk, which no sign-off limit asks for. At the top's global route that put about 6,900
# small buffers on the buses into the slices, and setup repair then began at -355 ps instead of
# -125 ps. The setting is kept in the database for detailed routing and the ECO.
set_signoff_parts -noise_cures 0
