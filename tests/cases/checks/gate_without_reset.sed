s/assign bank_enable = ~rst_n | /assign bank_enable = /
