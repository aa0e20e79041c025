# synthesis reads a copy of this file from its results, so the constraints
# are named by their full path
source $::env(NFC_ROOT)/constraints/nfc/func.sdc
