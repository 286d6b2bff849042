# ============================================================================
# rst_table.py : prints a simple reStructuredText table
# ============================================================================


def print_table(header, body):
    """Prints HEADER and the rows of BODY, all strings, as a simple table."""
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for rows in ([header], body):
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
