# Layout tool settings that every stage takes after loading its database

# The tool's own repair of nets that neighbours disturb answers no limit of the specification, and
# at size its buffers crowd the routing, so it stays off.
set_signoff_parts -noise_cures 0
