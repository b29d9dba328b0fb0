# c2c_strip steps after the stock ones
