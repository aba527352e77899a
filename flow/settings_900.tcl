# the 900 MHz grade: what differs from the base grade's settings
