# The grant byte inputs lose their constraint, so the hub's registers that only they feed are unconstrained.
set_false_path -from [get_ports grant_bytes*]
