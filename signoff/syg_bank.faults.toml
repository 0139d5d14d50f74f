# Troon-SYG bank: faults planted in the own checks
# Troon-SYG partition: faults planted in the own checks
