# Stages depend on their input files again, by date
s/^STAMP = .*/STAMP = $(2)/
