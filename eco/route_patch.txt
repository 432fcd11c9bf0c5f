# Routing patch of the kit-update ECO
# Empty: sign-off has not checked the ECO's routing yet
