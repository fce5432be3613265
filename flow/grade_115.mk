# The 1.15 GHz grade (869 ps): settings that make reads when GRADE=115
#
# The grade is a new set of base layers in the 1.05 GHz grade's outline and
# abstract. Its RTL is the frozen RTL with the metal revision's error code
# change, and its bench the bench with that change's runs. Its ECO revision
# is the arbiter change on top (eco/grade_eco_tb.patch is eco/tb.patch made
# again on the error code bench).

BUILD := build/g115
CONFIG := signoff/pdr_115.toml
FUNC_SDC_FILE := constraints/func_115.sdc
GRADE_PATCHES := eco/error_code_rtl.patch eco/error_code_tb.patch
GRADE_SETTINGS := flow/settings_115.tcl
DESIGN_OPTIONS := --period 0.869 --sdc constraints/func_115.sdc
SIM_PERIOD := 0.869

# Synthesis chooses from all three threshold voltages. The flip-flops stay
# RVT, since a faster launch eats the thin hold margin at the fast corner.
SYNTH_VTS := RVT LVT SLVT
SYNTH_DONT_USE := DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# The ECO revision
ECO_TB_PATCH := eco/grade_eco_tb.patch
ECO_CONFIG := signoff/pdr_115_eco.toml
