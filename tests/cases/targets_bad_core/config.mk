# core area that the bank layout of targets_bad_bank does not have
export CORE_AREA = 1.08 1.08 120.096 105.84
