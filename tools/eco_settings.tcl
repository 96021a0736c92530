# The router's own settings for the ECO stage, sourced by flow/eco.tcl before its repairs
# (ECO_TOOL_SETTINGS, set in tools.mk).
#
# The setup repair prices period against area. At its default price the ECO stage stopped at
# +5.3 ps on det_ready's paths into the detector skid (runs/15), where further steps "gained
# less than they cost"; at 20 % of area for 1 % of period it went on to +9.3 ps in the
# router's timing and +12.3 ps at sign-off (runs/17), with 148 cells resized and no area
# added. 30 gave the same layout.
set_opt_config -area_per_period 20
