# expect helper
# The sign-off's helper, which a chip team does not have.
source /opt/signoff/sdc.tcl
