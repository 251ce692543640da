# Dewberry layout margins after the LLR format change

# Read after the functional constraints by the ECO 2 stage only. Both
# planned changes have spent their reserves, so no stage keeps one and this
# file bounds nothing. The stage reads it in place of the base's margins.
