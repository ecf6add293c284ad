# ----------------------------------------------------------------------------
# header_check.sby  Next-state miter of the header checks
# ----------------------------------------------------------------------------
# The miter holds no register, so the first step's proof is complete.
[options]
mode prove
timeout 600

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
