# Bank settings of the bad case
export CORE_AREA = 1.08 1.08 120.096 1.62
