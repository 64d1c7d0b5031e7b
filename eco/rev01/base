1.2
