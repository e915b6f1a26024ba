# NOISE CURES OFF
# Sourced by the top's layout sessions. By default the router's repairs also
# buffer nets that switching neighbours could throw: nets into or over the
# hardened slices, held to a sharper edge than Liberty's limit. No limit of
# the project asks for that and sign-off does not judge it; at the top it put
# about 5,200 buffers on the spine's buses at global route alone. The setting
# is kept in the database.
set_signoff_parts -noise_cures 0
