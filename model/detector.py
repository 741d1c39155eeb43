# ==========================================================================
# detector.py : spot filter, threshold and non-maximum suppression
# ==========================================================================

FILTER_WEIGHT = 23
FILTER_SHIFT = 6
FILTERED_SHIFT = 4
MARGIN = 3


def box_sum(rows, row, column, radius):
    total = 0
    for i in range(row - radius, row + radius + 1):
        line = rows[i]
        for j in range(column - radius, column + radius + 1):
            total += line[j]
    return total


def filter_value(rows, row, column):
    """Return F16 at (row, column); the 5x5 window must lie inside the frame."""
    small = box_sum(rows, row, column, 1)
    large = box_sum(rows, row, column, 2)
    difference = small - ((FILTER_WEIGHT * large) >> FILTER_SHIFT)
    if difference < 0:
        return 0
    return difference >> FILTERED_SHIFT


def filtered_frame(rows, line_length):
    """F16 for rows 2 to H-3 and columns 2 to L-3, None elsewhere."""
    height = len(rows)
    prefix = [[0] * (line_length + 1) for _ in range(height + 1)]
    for i in range(height):
        running = 0
        above = prefix[i]
        current = prefix[i + 1]
        line = rows[i]
        for j in range(line_length):
            running += line[j]
            current[j + 1] = above[j + 1] + running

    def window(row, column, radius):
        top, bottom = row - radius, row + radius + 1
        left, right = column - radius, column + radius + 1
        return prefix[bottom][right] - prefix[top][right] - prefix[bottom][left] + prefix[top][left]

    frame = [[None] * line_length for _ in range(height)]
    for row in range(2, height - 2):
        for column in range(2, line_length - 2):
            difference = window(row, column, 1) - ((FILTER_WEIGHT * window(row, column, 2)) >> FILTER_SHIFT)
            frame[row][column] = difference >> FILTERED_SHIFT if difference > 0 else 0
    return frame


def is_candidate(filtered, row, column, threshold):
    centre = filtered[row][column]
    if centre <= threshold:
        return False

    # earlier neighbours in raster order, strictly below
    for i, j in ((row - 1, column - 1), (row - 1, column), (row - 1, column + 1), (row, column - 1)):
        if filtered[i][j] >= centre:
            return False

    # later neighbours, not above
    for i, j in ((row, column + 1), (row + 1, column - 1), (row + 1, column), (row + 1, column + 1)):
        if filtered[i][j] > centre:
            return False
    return True


def candidates(rows, line_length, threshold):
    """Candidate centres (row, column) of one frame in raster order."""
    height = len(rows)
    if height < 2 * MARGIN + 1 or line_length < 2 * MARGIN + 1:
        return []
    filtered = filtered_frame(rows, line_length)
    found = []
    for row in range(MARGIN, height - MARGIN):
        for column in range(MARGIN, line_length - MARGIN):
            if is_candidate(filtered, row, column, threshold):
                found.append((row, column))
    return found


def region(rows, row, column):
    """The 7x7 pixels around a candidate, raster order."""
    return [rows[i][j] for i in range(row - MARGIN, row + MARGIN + 1)
            for j in range(column - MARGIN, column + MARGIN + 1)]
