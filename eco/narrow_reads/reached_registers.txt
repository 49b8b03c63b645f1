# Registers whose next state the change can alter, as the RTL comparison names them: the read data, and the
# response, which a narrow read turns from ERROR to OKAY. The write strobes keep their next state, since writes
# keep the word-only rule.
u_ahb_slave.hreadyout
u_ahb_slave.hresp
ahb_hrdata
