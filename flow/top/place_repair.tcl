# Setup repair after placement

# Aim past zero, because legalization and the clock tree still take some of the counter paths' slack.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
