# Bad region table: tmr_a and tmr_b share a border, so no guard lies between them.
REGIONS = (
    ("tmr_a", 2, 2, 40, 93),
    ("tmr_b", 41, 2, 82, 93),
    ("tmr_c", 85, 2, 124, 93),
)
GUARD = 2
COPY_REGION = {"a": "tmr_a", "b": "tmr_b", "c": "tmr_c"}
