source [file join [file dirname [info script]] settings.tcl]

# The pin channels of the memories overflowed at the placement's adjustments, which leave the detailed router a
# wider margin than it needs on Metal2 and Metal3.
source [file join [file dirname [info script]] .. route.tcl]
