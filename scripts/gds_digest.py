import hashlib
import sys

# GDSII records BGNLIB and BGNSTR carry the dates of writing, so they are
# zeroed before hashing, and two streams of the same layout compare equal.
DATED_RECORDS = (b'\x01\x02', b'\x05\x02')
ENDLIB = b'\x04\x00'


def digest(path):
    data = open(path, 'rb').read()
    position = 0
    content = hashlib.sha256()
    record_type = None
    while position < len(data) and record_type != ENDLIB:
        length = int.from_bytes(data[position:position + 2], 'big')
        if length < 4 or position + length > len(data):
            sys.exit(f'{path}: broken record at offset {position}')
        record = data[position:position + length]
        record_type = record[2:4]
        if record_type in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        content.update(record)
        position += length
    if record_type != ENDLIB or data[position:].strip(b'\x00'):
        sys.exit(f'{path}: no ENDLIB record at the end of the stream')
    return content.hexdigest()


for name in sys.argv[1:]:
    print(digest(name), name)
