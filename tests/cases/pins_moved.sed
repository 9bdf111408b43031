# ---------------------------------------------------------------------------
# pins_moved.sed
# Spoils revision B's pins and keep-out for the pin comparison
# ---------------------------------------------------------------------------
# expect: refault_q_valid: layer or shape differs
# expect: shadow_tdata[7]: at
# expect: tx_tvalid: at
# expect: monitor keep-out differs
# expect: keep-out differs

# a north pin on another layer
/^ *- refault_q_valid /,/;/ s/LAYER M[0-9]/LAYER M3/

# a south pin a few nanometres off
/^ *- shadow_tdata\[7\] /,/;/ s/FIXED ( \([0-9]*\)[0-9] /FIXED ( \17 /

# an east pin a few nanometres off
/^ *- tx_tvalid /,/;/ s/\(FIXED ( [0-9]* [0-9]*\)[0-9] )/\13 )/

# the monitor's placement keep-out widened
s/^\( *- PLACEMENT RECT ( \)\([0-9]*\) /\11\2 /
