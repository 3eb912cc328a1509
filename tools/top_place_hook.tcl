# Top placement settings

# laypnr cures nets into and over hardened blocks, and resets, against the
# noise of switching neighbours, which no limit of the design and no check
# of sign-off asks for. At the top they took about 11,900 of the 16,663
# design-repair buffers of placement and most of those of global routing,
# so they are turned off. The setting is kept in the database, so the later
# stages keep it too.
set_signoff_parts -noise_cures 0
