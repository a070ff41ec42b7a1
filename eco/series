slips_rtl.patch
slips_tb.patch
slips_model.patch
flags_reset_rtl.patch
flags_reset_tb.patch
