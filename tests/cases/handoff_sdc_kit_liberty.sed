# A shift SDC whose header names no sequential libraries, so that the kit's own are read
/^#   liberty /d
/^# Shift mode needs the sequential libraries/,/behind a clock gate is timed\.$/d
