1.1
