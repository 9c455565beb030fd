# The ECO's new logic is repaired with the release's cells held, so its repair may spend more area for
# period, and rebuild the new cones, than the release's flow did.
set_opt_config -effort high -area_per_period 40
