# Straps between the ring and the pads taken out
/^ *+ ROUTED TopMetal[12] /d
