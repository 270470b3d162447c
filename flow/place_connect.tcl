# buffers added by placement repair get their supply pins here, so the
# placed database already has every cell on VDD and VSS
global_connect
