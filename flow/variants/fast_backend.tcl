# Fast grade: back-end settings
