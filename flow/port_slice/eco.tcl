# The slice has no change order yet; a later one is a script on the routed database.
