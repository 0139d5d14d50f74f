# Troon-SYG top: faults planted in the own checks
# Troon-SYG level: faults planted in the own checks
