# laypnr's repairs also buffer nets into and over hardened blocks against crosstalk, which
# no limit of ours asks for. On the top that took 6,828 buffers at the route step and about
# 2,800 in timing-driven placement. The setting is kept in the .odb.
set_signoff_parts -noise_cures 0
