# ---------------------------------------------------------------------------
# fast_from_slow.sed
# Slow timing model renamed as the fast one
# ---------------------------------------------------------------------------
# What a session with several corners loaded writes for its fast view: the
# slow clock-to-output under the fast name.  The corner check must fail on
# it, and the flat check must fail when it stands for the fast model.

s/^library (\([a-z_]*\)_slow)/library (\1_fast)/
s/^  nom_temperature : 125.0;/  nom_temperature : -40.0;/
s/^  nom_voltage : 1.08;/  nom_voltage : 1.32;/
