# ============================================================================
# grade_900mhz.sdc            900 MHz speed grade
# ============================================================================

# Read ahead of func.sdc, shift.sdc or capture.sdc. It sets the core clock
# period of the 900 MHz grade, 1111 ps, which also bounds the doorbell Gray
# pointers and the reset inputs. The divided config clock follows it, and no
# other constraint changes.
set sqf_core_period 1111
