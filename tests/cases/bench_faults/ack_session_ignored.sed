# ---------------------------------------------------------------------------
# ack_session_ignored.sed
# Acknowledgments match whatever their session
# ---------------------------------------------------------------------------
# file: rtl/wbe_top_ack_decoder.sv
# expect: not sent again
# runs: +test=reset_core
s/assign session_match = cfg_send_enable & (ack_session == session);/assign session_match = cfg_send_enable;/
